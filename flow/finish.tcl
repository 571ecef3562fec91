source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_3_eco.odb
set_kit_rc

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies
check_macros

# NAMES
# Verilog keeps nets and instances in one name space, so a net named as an instance is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# VIEWS
write_db $build/6_final.odb
write_def $::env(ORFS_RESULTS)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/6_final.v

# REPORTS
report_design_area > $reports/6_summary.txt
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png
