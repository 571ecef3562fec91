source [file join [file dirname [info script]] common.tcl]

# Hand-off views of the finished block. VIEW_CORNER is "physical" for the LEF, netlists and SPEF,
# or a corner (slow, typical, fast) for that corner's Liberty model in the mode VIEW_MODE (func or
# shift). Each corner is written in a session of its own, because with several corners loaded a
# fast model gets slow delays.
set views $build/views
file mkdir $views
set corner $::env(VIEW_CORNER)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

if {$corner eq "physical"} {
  read_db $build/6_final.odb
  read_slow_libs
  set_kit_rc

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views/mvref.lef

  # NETLISTS
  # Taps and fill are physical only. Tie cells drive constants, so they stay in the logic netlist.
  write_verilog -include_pwr_gnd $views/mvref_physical.v
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/mvref.v

  # PARASITICS
  # The platform's extraction rules hold a single process corner, so one extraction serves SS, TT
  # and FF, and the three SPEF files are the same.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/mvref_slow.spef
  foreach other {typical fast} {
    file copy -force $views/mvref_slow.spef $views/mvref_$other.spef
  }
} else {
  set variable [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach lib $::env($variable) {
    read_liberty $lib
  }

  # The model is timed from the netlist and SPEF of the hand-off, as the check reads them.
  read_kit_lefs
  read_verilog $views/mvref.v
  link_design mvref
  read_spef $views/mvref_$corner.spef

  # The clocks are propagated after the SDC is read, so every port delay counts from the clock edge
  # at its port (no reference register), as it does for a design that instantiates the model.
  read_constraints $::env(VIEW_SDC_FILE)
  set_propagated_clock [all_clocks]
  set models $build/models
  file mkdir $models
  set model_name [expr {$::env(VIEW_MODE) eq "func" ? "mvref_$corner" : "mvref_${corner}_$::env(VIEW_MODE)"}]
  set sdc_text [read [set sdc_stream [open $::env(VIEW_SDC_FILE)]]]
  close $sdc_stream
  set cell_derates {}
  foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_max_delay\s} $line] && ![string match {*-ignore_clock_latency*} $line]} {
      utl::error FLW 890 "views: a max delay that counts the clock latency is not modelled: $line"
    }
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side factor]} {
      dict set cell_derates $side $factor
    }
  }
  if {[dict size $cell_derates] != 2} {
    utl::error FLW 891 "views: $::env(VIEW_SDC_FILE) sets no early and late cell derate for the whole design"
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
  }
  set arcs [open $models/$model_name.arcs w]

  # CLOCK TO OUTPUT ARCS
  # The writer keeps only the late delay, for the early arc as well. Both are measured here at the
  # pin under the SDC's load and derates, and divided by the cell derate that the model's arc will
  # get. model_arcs.py moves the writer's tables onto them. This runs before the writer, because
  # after it the output nets kept the parasitics reduced without the SDC's load (apb_prdata[0] at
  # 182 ps slew and 630 ps instead of 225 ps and 644 ps). A set_load later in the session was
  # not seen either, so the delays are taken at the SDC's load only.
  set input_names {}
  foreach port [all_inputs] {
    lappend input_names [get_full_name $port]
  }
  sta::find_requireds
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      foreach delay {max min} {
        set found {}
        set paths [$vertex path_iterator $transition $delay]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[get_full_name [[$path start_path] pin]] in $input_names} {
            continue
          }
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          set edge [dict get {^ rise v fall} $mark]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key "[dict get $clock_ports $clock] $edge"
          if {![dict exists $found $key] || ($delay eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
            dict set found $key $time
          }
        }
        $paths finish
        set side [dict get {max late min early} $delay]
        set slew [get_property $port slew_${delay}_$transition]
        dict for {key time} $found {
          puts $arcs [format "delay %s %s %s %s %.5f %.5f %.5f" $name $key $side $transition $load \
                        [expr {[sta::time_sta_ui $time] / [dict get $cell_derates $side]}] $slew]
        }
      }
    }
  }

  write_timing_model -library_name $model_name -cell_name mvref $models/$model_name.lib

  # SETUP AND HOLD ARCS
  # write_timing_model drops the derates and takes the clock latency off a path under
  # set_max_delay -ignore_clock_latency as well, so these arcs are measured again. They keep the
  # derates, because a derate in the integrating design scales the delay arcs of the model but never
  # its check arcs.
  foreach port [all_inputs] {
    if {[get_full_name $port] in [dict values $clock_ports]} {
      continue
    }
    foreach transition {rise fall} {
      foreach delay {max min} {
        # A port that is clocked against a clock and also bounded by a max delay from the other
        # clock (scan_en in shift) takes the clocked arc: one arc can't hold both, and that bound
        # is set wide enough never to bind ahead of the clocked paths.
        set margins {clocked {} bounded {}}
        foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || [$end is_output_delay]} {
            continue
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
          set margin [expr {$delay eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          set key "[dict get $clock_ports [get_name [$edge clock]]] [dict get {^ rise v fall} [$edge transition]]"
          set kind [expr {[$end is_path_delay] ? "bounded" : "clocked"}]
          if {![dict exists $margins $kind $key] || $margin > [dict get $margins $kind $key]} {
            dict set margins $kind $key $margin
          }
        }
        set port_margins [dict merge [dict get $margins bounded] [dict get $margins clocked]]
        dict for {key margin} $port_margins {
          puts $arcs [format "check %s %s %s %s %.5f" [get_full_name $port] [dict get {max setup min hold} $delay] \
                        $transition $key [sta::time_sta_ui $margin]]
        }
      }
    }
  }

  close $arcs
}
