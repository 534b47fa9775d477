source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/route/5_3_eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $cluster/route/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/func/rnm_cluster.sdc
set_propagated_clock [all_clocks]
source flow/cluster/slew.tcl

# threshold swap for slew
# A driver of a pin still over its slew limit after the routed repair takes the next faster threshold of the same
# cell, which has the same outline and pins, so the wires stay as routed. The target is 225 ps or the Liberty's
# limit.
set swapped 0
for {set pass 0} {$pass < 2} {incr pass} {
  set drivers [slew_drivers]
  puts "swap: pass $pass, [llength $drivers] drivers"
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
    if {$faster ne $master && [llength [get_lib_cells -quiet */$faster]]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
      incr swapped
    }
  }
}
puts "swap: $swapped drivers to a faster threshold, [llength [slew_violators]] pins left over their limit"

# clock threshold trim
# The ECO times its repeaters and delay buffers before they are routed, so a few leaves come out early or late once
# extracted (cluster route 6: three registers behind a repeater 20 ps after the lanes' latest flop, which set the
# flat skew). A register after the lanes' latest flop has its nearest leaf, balance or ECO buffer with a faster
# threshold swapped to that threshold, and one earlier than that flop less 82 ps has its leaf driver swapped to a
# slower one unless the leaf's slew is over 50 ps. Buffers of the trunk and the spine trees are left alone, since
# they also move the lanes.
source flow/cluster/clock_report.tcl
set derate 1.05
lassign [lane_insertion] lane_min lane_max
set lane_latest 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rnm_lane"] -filter "name == clk"] {
  set lane_latest [expr {max($lane_latest, [get_property $pin arrival_max_rise] + $lane_max * $derate)}]
}
set floor [expr {$lane_latest - 82.0 * $derate}]

proc leaf_buffers {pin} {
  set found {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![string match BUF* [get_property $cell ref_name]] || ![regexp {^(clkbuf_leaf_|clock_balance_|clock_eco_)} $name]} {
      break
    }
    lappend found $name
    set net [get_nets -of_objects [get_pins $name/A]]
  }
  return $found
}

set trimmed 0
for {set pass 0} {$pass < 6} {incr pass} {
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
    if {![regexp {^(SDF|DFF|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $lane_latest} {
      lappend late $pin
    } elseif {$arrival < $floor} {
      lappend early $pin
    }
  }
  puts [format "swap: clock pass %d, %d registers after the lanes' latest flop at %.1f ps, %d before %.1f ps" $pass \
    [llength $late] $lane_latest [llength $early] $floor]
  if {![llength $late] && ![llength $early]} {
    break
  }
  set targets {}
  foreach pin $late {
    foreach name [leaf_buffers $pin] {
      set master [get_property [get_cells $name] ref_name]
      set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
      if {$faster ne $master} {
        dict set targets $name $faster
        break
      }
    }
  }
  foreach pin $early {
    set name [lindex [leaf_buffers $pin] 0]
    if {$name ne "" && ![dict exists $targets $name]} {
      set worst 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max_rise])}]
      }
      if {$worst > 50.0} {
        continue
      }
      set master [get_property [get_cells $name] ref_name]
      set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
      if {$slower ne $master} {
        dict set targets $name $slower
      }
    }
  }
  if {![dict size $targets]} {
    break
  }
  dict for {name master} $targets {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr trimmed
  }
}
puts "swap: $trimmed clock buffers to another threshold, [llength [slew_violators]] pins left over their limit"
clock_figures

# threshold swap for setup
# The ECO's incremental routes can leave an endpoint a few ps short of its setup margin. The logic cells on the worst
# path to each endpoint under 5 ps of slack take the next faster threshold, wires unchanged, for up to four passes.
# The lanes' inputs are timed at their routed slew as in the ECO: a cfg_wdata path into lane 7 through one of the
# ECO's repeaters, timed there before its wires existed, read -7.4 ps once routed (flat timing -8.2 ps).
source flow/cluster/lane_inputs.tcl
annotate_lane_inputs
set faster_cells 0
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max 5.0 -group_path_count 100 -endpoint_path_count 1]
  puts "swap: setup pass $pass, [llength $paths] endpoints under 5 ps"
  if {![llength $paths]} {
    break
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|DLL|ICG|TIE|fakeram|rnm_lane)} $master]} {
        continue
      }
      set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
      if {$faster ne $master && [llength [get_lib_cells -quiet */$faster]]} {
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        incr faster_cells
      }
    }
  }
}
puts "swap: $faster_cells path cells to a faster threshold for setup"
annotate_lane_inputs

# worst slacks after the swaps
# Hold is reported, not repaired: a faster threshold shortens a path by a few ps, and the ECO left every endpoint
# 8 ps of hold margin for that.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $cluster/route/5_4_swap.odb
