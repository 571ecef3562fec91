source [file join [file dirname [info script]] corners.tcl]

# The repair of one round of the timing ECO on a routed database (ECO_INPUT): resize and buffer
# what the extraction of that database (ECO_SPEF, written by eco_extract.tcl) shows, and write the
# repaired database, globally routed and with the wires that its route must replace removed, to
# ECO_REPAIRED; flow/eco_route.tcl routes it. When there is nothing to repair, or ECO_REPORT_ONLY
# asks for the figures alone, ECO_STATUS gets "clean" or "report" and no database is written.
# flow.mk runs the rounds.

source [file join [file dirname [info script]] eco_procs.tcl]

load_stage_corners $::env(ECO_INPUT)
set_kit_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# PARASITICS of the routed database, extracted in a session of its own (eco_extract.tcl). The
# repair estimates the nets that it changes from the global route, so that source is set first
# and the SPEF then replaces its figures for every net. With the SPEF alone, the repair on a
# small routed block stopped with RSZ-0074 (a net's tree built from its wires, missing a pin)
# or crashed.
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
# worst_slack_cmd gives seconds; the window and the messages are in the SDC's unit, ps.
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 870 "extracted [file tail $::env(ECO_INPUT)]: setup [format %.2f $setup_before] ps, hold [format %.2f $hold_before] ps"
report_tns -digits 2
set round_name [file rootname [file tail $::env(ECO_INPUT)]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow -digits 1 > $reports/${round_name}_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner fast -digits 1 > $reports/${round_name}_hold.txt

# Setup is repaired here only within a small window: larger misses go back to the RTL or to the
# stages before routing.
set fix_setup [expr {$setup_before < 0 && $setup_before > -$::env(ECO_SETUP_WINDOW)}]
set fix_hold [expr {$hold_before < 0}]

# DESIGN RULES on the extracted parasitics. Global routing repaired slew and capacitance on its
# own estimates, and r21's routed database still had 260 pins over their slew limit at SS in the
# sign-off (scan-enable nets of the clock-gate clones, one 52-load net of the context's stored
# registers). The scan inputs' case analysis is lifted for the count and the repair, since the
# repair takes a net under case analysis for a constant and leaves it alone.
proc design_rule_misses {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return [list $slew $cap]
}
lassign [design_rule_misses] slew_misses cap_misses
utl::info FLW 879 "$slew_misses pins over their slew limit, $cap_misses over their capacitance limit"
set fix_design [expr {$slew_misses > 0 || $cap_misses > 0}]
if {$setup_before < -$::env(ECO_SETUP_WINDOW)} {
  utl::warn FLW 872 "setup misses by more than $::env(ECO_SETUP_WINDOW) ps, left to the earlier stages"
}

if {$::env(ECO_REPORT_ONLY) || !($fix_setup || $fix_hold || $fix_design)} {
  write_status [expr {$::env(ECO_REPORT_ONLY) ? "report" : "clean"}]
  exit
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
if {$fix_design} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) \
    -max_utilization $::env(MAX_REPAIR_UTILIZATION)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  lassign [design_rule_misses] slew_misses cap_misses
  utl::info FLW 883 "after repair_design (estimated on the global route): $slew_misses pins over their slew limit, $cap_misses over their capacitance limit"
}
if {$fix_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_REPAIR_UTILIZATION) -verbose
}
if {$fix_setup} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_TNS_END_PERCENT) \
    -max_utilization $::env(MAX_REPAIR_UTILIZATION) -verbose
}
# Only new and resized cells move in legalisation: the cells that the repair left alone are
# locked around it, so that their routed nets keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      incr touched [destroy_net_wire [$iterm getNet]]
    }
  }
}
# The incremental global route may leave overflow: in r23 it stopped on GRT-0116 after a repair of
# 1,058 placed cells (397 buffers, 682 resized), where r21's smaller repair had passed. Its guides
# serve the detailed route, which routes every net again and must end with no violation. The
# incremental mode writes no congestion report.
global_route -end_incremental -allow_congestion
# ECO_ROUTE = full (settings.mk says why): every signal net is routed again from the guides.
if {$::env(ECO_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    incr touched [destroy_net_wire $net]
  }
} elseif {$::env(ECO_ROUTE) ne "incremental"} {
  utl::error FLW 878 "ECO_ROUTE is '$::env(ECO_ROUTE)', not full or incremental"
}
# The repaired database goes to disk before its route, so that a stopped route starts again from
# it (flow.mk) and not from the repair, which took r22's first round about an hour.
utl::info FLW 884 "$touched wires destroyed for the route (ECO_ROUTE $::env(ECO_ROUTE))"
write_db $::env(ECO_REPAIRED).part
file rename -force $::env(ECO_REPAIRED).part $::env(ECO_REPAIRED)
