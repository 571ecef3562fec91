# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN MODE
# The test mode stays high for the whole pattern load.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK PORTS
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_data[*] out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_ready in_desc_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 5000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 5000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# PCLK PORTS
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# SCAN ENABLE
# The scan enable changes between shift and capture and reaches the scan flops and clock gates of
# both clocks, so it is timed against each of them.
set_input_delay {*}$core_side -max 5000 [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$apb_side -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_side -min 0 -add_delay [get_ports scan_en]

# Paired with the other clock's registers, either window bounds nothing real, since each clock's
# registers are timed against their own. The pairs keep a bound of two periods (hold is false
# between the clocks, below). At one period, with the clock latency ignored, that bound would bind
# ahead of the clocked check, and the shift models could not hold both in one arc.
set_max_delay 20000 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_max_delay 20000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]

# RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asynchronous to clk: bound it to one clk period instead of a budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]

# Hold against an asynchronous edge means nothing.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk: bound it to one pclk period instead of a budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]

# Hold against an asynchronous edge means nothing.
set_false_path -hold -from [get_ports presetn]

# CLK AND PCLK CROSSINGS
# The tester clocks are not aligned, and the chains never cross domains: one period bounds each way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold between unrelated clocks means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
