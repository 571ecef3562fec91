source [file join [file dirname [info script]] common.tcl]

load_stage $build/3_1_scan.odb
set_kit_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints $::env(SDC_FILE)

# CHECKS
check_macros
check_supplies
check_constrained $reports/3_2_check_setup.txt

# BUFFERS
# Synthesis buffered for a wire load model. Those buffers go, and repair works from placed wires.
remove_buffers

# The scan enable reaches every flop. It is kept out of the rebuffering at each timing-driven
# iteration, and repair_design builds its tree after placement.
set_dont_touch [scan_enable_net]
buffer_ports

# GLOBAL PLACEMENT
# The target density is above the 52% utilization, so that the tree, hold and repair buffers
# still find room next to their loads.
global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

write_db $build/3_2_gpl.odb
