set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the port at the root of its clock pin, through clock gates and buffers.
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![info exists clock_roots($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set clock_roots($net) [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 840 "clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set gate_clock [$driver findITerm CLK]
    if {[$driver findITerm GCLK] ne "NULL" && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [lindex $inputs 0]
    } else {
      utl::error FLW 841 "clock net [$net getName] is driven by [$driver getName], neither a clock gate nor a buffer"
    }
  }
  set clock_roots($start) $clock_roots($net)
  return $clock_roots($net)
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN AND NON-SCAN FLOPS
set domains [dict create clk {} pclk {}]
set non_scan {}
foreach inst [lsort -command compare_names [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    set module [$inst getModule]
    set type [expr {$module eq "NULL" ? "" : [lindex [split [$module getName] {$}] 0]}]
    set reason [expr {$type in {sync_bit reset_sync} ? "synchronizer stage" : "no scan twin"}]
    lappend non_scan [list [$inst getName] [$master getName] $reason]
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $domain]} {
    utl::error FLW 842 "[$inst getName] is clocked from $domain, not from clk or pclk"
  }
  dict lappend domains $domain [list $inst {*}[center $inst]]
}

# SERPENTINE
# Flops are taken in strips across the die, alternately west to east and back, starting at the
# strip nearest the chain's pins. An even strip count brings the chain back to the west edge.
set strip_height 3.0

proc serpentine {flops pins_y} {
  set ys [lmap flop $flops { lindex $flop 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set strips [expr {max(2, 2 * round(($high - $low) / (2 * [dbu $::strip_height])))}]
  set from_top [expr {abs($pins_y - $high) < abs($pins_y - $low)}]
  set height [expr {double($high - $low + 1) / $strips}]
  for {set k 0} {$k < $strips} {incr k} {
    set rows($k) {}
  }
  foreach flop $flops {
    set offset [expr {$from_top ? $high - [lindex $flop 2] : [lindex $flop 2] - $low}]
    lappend rows([expr {min($strips - 1, int($offset / $height))}]) $flop
  }
  set order {}
  for {set k 0} {$k < $strips} {incr k} {
    lappend order {*}[lsort -integer -index 1 [expr {$k % 2 ? "-decreasing" : "-increasing"}] $rows($k)]
  }
  return $order
}

# CHAINS
# The clk flops are cut into bands of equal count from north to south, so lengths differ by
# one at most. The band furthest north goes to the northernmost scan_in pin.
set clk_chains 8
set chain_ports {}
for {set i 0} {$i <= $clk_chains} {incr i} {
  lappend chain_ports [list $i [pin_y "scan_in\[$i\]"]]
}
set clk_ports [lsort -real -decreasing -index 1 [lrange $chain_ports 0 end-1]]

set clk_flops [lsort -integer -decreasing -index 2 [dict get $domains clk]]
set total [llength $clk_flops]
set chains {}
set first 0
set band 0
foreach port $clk_ports {
  incr band
  set last [expr {$band * $total / $clk_chains}]
  set index [lindex $port 0]
  dict set chains $index domain clk
  dict set chains $index flops [serpentine [lrange $clk_flops $first [expr {$last - 1}]] [lindex $port 1]]
  set first $last
}
dict set chains $clk_chains domain pclk
dict set chains $clk_chains flops [serpentine [dict get $domains pclk] [pin_y "scan_in\[$clk_chains\]"]]

# STITCHING
set released {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach index [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set count 0
  foreach flop [dict get $chains $index flops] {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend released [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain_${index}_$count"]
    }
    set previous [$qn getNet]
    incr count
  }

  # The last stage drives its port through a buffer, so the pin's wire stays off a functional net.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend released [$scan_out getNet]
    $scan_out disconnect
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation {*}[lrange [lindex [dict get $chains $index flops] end] 1 2]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  dict set chains $index buffer $buffer
}

# TIES
# The scan input ties and the constant that drove scan_out lose their loads here.
set removed 0
foreach net [lsort -unique $released] {
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} {
    continue
  }
  foreach driver $drivers {
    set inputs 0
    foreach iterm [$driver getITerms] {
      incr inputs [$iterm isInputSignal]
    }
    if {$inputs} {
      utl::error FLW 843 "[$driver getName] drives [$net getName], which lost its loads, and is no tie cell"
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}

foreach index [lsort -integer [dict keys $chains]] {
  set net [odb::dbNet_create $block "scan_out\[$index\]"]
  [[dict get $chains $index buffer] findITerm Y] connect $net
  [$block findBTerm "scan_out\[$index\]"] connect $net
}
connect_supplies

# REPORT
set stream [open $reports/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index flops]
  set wire 0
  set x [expr {[[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]}]
  set y [pin_y "scan_in\[$index\]"]
  foreach flop $flops {
    set wire [expr {$wire + abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    lassign [lrange $flop 1 2] x y
  }
  set wire [expr {$wire + $x + abs($y - [pin_y "scan_out\[$index\]"])}]
  puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] domain %s length %d wire %.0f um" \
    $index $index $index [dict get $chains $index domain] [llength $flops] [microns $wire]]
  foreach flop $flops {
    puts $stream "  [[lindex $flop 0] getName]"
  }
  utl::info FLW 844 "chain $index: [dict get $chains $index domain], [llength $flops] flops, [format %.0f [microns $wire]] um"
}
puts $stream "non-scan [llength $non_scan]"
foreach row $non_scan {
  puts $stream "  [join $row { }]"
}
close $stream
utl::info FLW 845 "stitched [dict size $chains] chains, removed $removed tie cells, [llength $non_scan] flops left out"
