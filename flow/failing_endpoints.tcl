source [file join [file dirname [info script]] common.tcl]

# Every failing clk setup endpoint of a placed database, with ideal clocks and placement parasitics,
# for scripts/timing_families.py. Not a flow stage.
load_stage $::env(FAILING_ODB)
set_kit_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -fields {} -format summary > $::env(FAILING_REPORT)
