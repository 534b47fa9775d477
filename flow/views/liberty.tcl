source flow/views/libraries.tcl
set out $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

# one corner a session
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_VIEWS)/rnm_lane.lef
foreach library $libraries {
  read_liberty $library
}
read_liberty $::env(LANE_VIEWS)/rnm_lane_$corner.lib
read_db $::env(VIEW_DB)

# constraints without a driver on the clocks
source flow/views/clock_drivers.tcl
read_sdc_without_clock_drivers constraints/func/rnm_cluster.sdc

# scan arcs
# One set of views serves both modes, so scan_en and test_mode are left free and the chip's own case analysis
# selects the mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# routed parasitics and clocks
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rnm_cluster_$corner $out/rnm_cluster_$corner.lib

# clock tree paths
# write_timing_model ends a clock port's max_clock_tree_path at the pin of the sink with the latest arrival. That
# sink is a lane, whose own tree it leaves out, so release 1.0 gave 267.6 ps at SS against 518.4 ps flat, below its
# own min_clock_tree_path. Both paths are measured here at every clock sink, each lane's own tree from its view
# added, without derates as in the rest of the model, and written over the model's values.
proc lane_clock_tree {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set tree {}
  set value {\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);\s*\}}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at "cell_rise$value\\s*cell_fall$value" $text -> rise fall]} {
      error "$file gives clk no ${side}_clock_tree_path"
    }
    dict set tree $side rise $rise
    dict set tree $side fall $fall
  }
  return $tree
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set lane_tree [lane_clock_tree $::env(LANE_VIEWS)/rnm_lane_$corner.lib]
set model $out/rnm_cluster_$corner.lib
set channel [open $model]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set bounds {}
  set sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set lane [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "rnm_lane"}]
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $edge]]
      set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      if {$lane} {
        set early [expr {$early + [dict get $lane_tree min $edge]}]
        set late [expr {$late + [dict get $lane_tree max $edge]}]
      }
      if {![dict exists $bounds min $edge] || $early < [dict get $bounds min $edge]} {
        dict set bounds min $edge $early
      }
      if {![dict exists $bounds max $edge] || $late > [dict get $bounds max $edge]} {
        dict set bounds max $edge $late
      }
    }
    incr sinks
  }
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "$model has no pin $port"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
    if {$at < 0 || ($end > 0 && $at > $end)} {
      error "$model gives $port no ${side}_clock_tree_path"
    }
    set next [string first "timing_type : ${side}_clock_tree_path;" $text [expr {$at + 1}]]
    if {$next >= 0 && ($end < 0 || $next < $end)} {
      error "$model gives $port more than one ${side}_clock_tree_path"
    }
    foreach edge {rise fall} {
      set value [format %.5f [dict get $bounds $side $edge]]
      set pattern [string map [list EDGE $edge] {cell_EDGE\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);}]
      if {![regexp -indices -start $at $pattern $text -> number]} {
        error "$model gives $port no cell_$edge on its ${side}_clock_tree_path"
      }
      set text [string replace $text {*}$number $value]
    }
  }
  puts [format "clock tree paths of %s over %d sinks: min %.1f/%.1f ps, max %.1f/%.1f ps" $port $sinks \
    [dict get $bounds min rise] [dict get $bounds min fall] [dict get $bounds max rise] [dict get $bounds max fall]]
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
