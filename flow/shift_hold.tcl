source [file join [file dirname [info script]] corners.tcl]

# The functional SDC holds the scan enable low, so the chains' shift paths (QN to SI of the next
# flop, often under another clock gate) are not seen by the repair of the tree stage. They are
# repaired for hold here with the shift SDC, at both corners.
load_stage_corners $build/4_1_cts.odb
set_kit_rc
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)

# The SDC times the scan inputs against the registers' mean clock arrival, which moves once the
# tree is routed. In r14 the first stages of four chains then missed hold by up to 43 ps at SS,
# after this repair had left them at +5 ps. Repair takes the scan inputs and the scan enable 60 ps
# earlier instead.
set_input_delay {*}[at_mean_arrival clk] -min -60 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival pclk] -min -60 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk] -min -60 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min -60 -add_delay [get_ports scan_en]
estimate_parasitics -placement

report_worst_slack -min > $reports/4_2_summary.txt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_REPAIR_UTILIZATION) -verbose
detailed_placement
check_placement -verbose
connect_supplies
check_supplies

estimate_parasitics -placement
report_worst_slack -min >> $reports/4_2_summary.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast -digits 1 > $reports/4_2_hold_paths.txt

write_db $build/4_2_shift_hold.odb
