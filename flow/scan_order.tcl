# SCAN ORDER BY CLOCK NET
# The chains are stitched by location before the clock gates are split, so neighbours on a chain
# often sit under different gate clones. Their clocks differ by up to the tree's skew, and each
# such step needs hold buffers on its SI pin (4,129 endpoints in run r06). Each chain keeps its
# flops and ports, and its flops are reordered so that those on one clock net follow each other,
# the nets in the order in which the location stitch first meets them.

proc read_chain_report {path} {
  set chains [dict create]
  set index -1
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
      dict set chains $index {}
    } elseif {[string match non-scan* $line]} {
      set index -1
    } elseif {$index >= 0 && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend chains $index $name
    }
  }
  close $stream
  return $chains
}

# A net that lost its last load takes its repair buffer with it, back to the flop that drives it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc move_load {iterm net} {
  set old [$iterm getNet]
  if {$old ne $net} {
    $iterm disconnect
    $iterm connect $net
    remove_unloaded $old
  }
}

proc order_chains_by_clock {report} {
  set block [ord::get_db_block]
  set chains [read_chain_report $report]
  if {[dict size $chains] == 0} {
    utl::error FLW 846 "$report lists no chains"
  }

  set steps_before 0
  set steps_after 0
  foreach index [lsort -integer [dict keys $chains]] {
    set groups [dict create]
    set previous ""
    foreach name [dict get $chains $index] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 847 "chain $index: flop $name is not in the design"
      }
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $clock ne $previous} {
        incr steps_before
      }
      set previous $clock
      dict lappend groups $clock $inst
    }
    incr steps_after [expr {[dict size $groups] - 1}]
    set order [concat {*}[dict values $groups]]

    # The first flop keeps scan_in, since the first net met is its own.
    set driver [[[lindex $order 0] findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
      move_load [$inst findITerm SI] $driver
      set driver [[$inst findITerm QN] getNet]
    }
    move_load [[$block findInst "scan_out_buffer_$index"] findITerm A] $driver
    dict set chains $index $order
  }
  utl::info FLW 848 "scan chains reordered by clock net: $steps_before steps between clock nets before, $steps_after after"
  return $chains
}

proc write_chain_order {chains path} {
  set stream [open $path w]
  foreach index [lsort -integer [dict keys $chains]] {
    puts $stream "chain $index scan_in\[$index\] scan_out\[$index\] length [llength [dict get $chains $index]]"
    foreach inst [dict get $chains $index] {
      puts $stream "  [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
    }
  }
  close $stream
}
