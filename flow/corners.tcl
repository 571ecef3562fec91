source [file join [file dirname [info script]] common.tcl]

# From the clock tree on, repair works at both corners: setup at the slow one, hold at both.
proc load_stage_corners {odb} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set_dont_use $::env(DONT_USE_CELLS)
}
