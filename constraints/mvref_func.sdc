# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# FUNCTIONAL MODE
# Scan enable and scan mode are tied low in use. The scan enable's paths to the scan flops and
# clock gates are timed in the shift mode at 10 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# LINKS, NORTH AND SOUTH
set core_side [at_mean_arrival clk]
set link_inputs [get_ports {in_valid in_data[*] out_ready}]
set link_outputs [get_ports {in_ready in_desc_ready out_valid out_data[*]}]
set_input_delay {*}$core_side -max 613 $link_inputs
set_input_delay {*}$core_side -min 0 $link_inputs
set_output_delay {*}$core_side -max 613 $link_outputs
set_output_delay {*}$core_side -min 0 $link_outputs

# SCAN, CLK DOMAIN
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 472 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 472 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

# With scan_en held at 0 an SDFH flop takes D (its function is SE ? SI : D), so a scan input's
# path to the first SI of a chain cannot change any state, and a scan output only carries the
# last flop of a chain, which is read in the shift mode alone. Both are timed there at 10 ns.
set_false_path -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  -to [all_registers]
set_false_path -from [all_registers] -to $core_scan_outputs

# APB, WEST
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 6000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 6000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# SCAN, PCLK DOMAIN
set_input_delay {*}$apb_side -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[8]}]

# With scan_en at 0 the pclk chain's input and output carry no functional data either.
set_false_path -from [get_ports {scan_in[8]}] -to [all_registers]
set_false_path -from [all_registers] -to [get_ports {scan_out[8]}]

# RESETS
# Both resets assert asynchronously. Their delay counts from the pin, and the bound below covers
# every path from them, into the synchronizers and through them to the gated handshakes.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asynchronous to clk: bound it to one clk period instead of a budget.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# Hold against an asynchronous edge means nothing.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk: bound it to one pclk period instead of a budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]

# Hold against an asynchronous edge means nothing.
set_false_path -hold -from [get_ports presetn]

# CLK AND PCLK CROSSINGS
# The domains meet only in synchronizers and held registers: one clk period bounds each way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold between unrelated clocks means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
