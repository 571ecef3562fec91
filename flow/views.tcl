source [file join [file dirname [info script]] common.tcl]

# Hand-off views of the finished block. VIEW_CORNER is "physical" for the LEF, netlist, SPEF and
# SDC, or a corner (slow, typical, fast) for that corner's Liberty model. Each corner is written in
# a session of its own, because with several corners loaded a fast model gets slow delays.
set views $build/views
file mkdir $views
set corner $::env(VIEW_CORNER)

read_db $build/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

if {$corner eq "physical"} {
  read_slow_libs
  set_kit_rc
  write_abstract_lef -bloat_occupied_layers $views/mvref.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $views/mvref.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/mvref.spef

  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  write_sdc -no_timestamp $views/mvref_func.sdc
} else {
  set variable [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach lib $::env($variable) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC_FILE)
  read_spef $views/mvref.spef
  write_timing_model -library_name mvref_$corner -cell_name mvref $views/mvref_$corner.lib
}
