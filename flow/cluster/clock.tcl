source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/place/3_place.odb
read_sdc constraints/func/rnm_cluster.sdc
set_dont_use [get_lib_cells $::env(DONT_USE)]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source flow/cluster/geometry.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# wires
# The platform estimates clock wires at 51 ohm/um. Nets between clock buffers route on M6 and M7, so the tree is
# sized on M6.
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# sinks of clk by kind and column
# Spine sinks go to the column whose lane clock pins are nearest. The memories are taken off the clock until the
# register tree stands, because the tree builder would give them a macro tree of their own.
set clock [[$block findBTerm clk] getNet]
set pin_x {}
set lane_pins {}
foreach iterm [$clock getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "rnm_lane"} {
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set column [expr {int(($x - $west_x) / $lane_pitch)}]
    dict lappend lane_pins $column [list $iterm $x $y]
    dict set pin_x $column $x
  }
}
if {[lsort -integer [dict keys $lane_pins]] ne {0 1 2 3}} {
  error "lane clock pins found in columns [dict keys $lane_pins]"
}

proc nearest_column {x} {
  set best 0
  dict for {column at} $::pin_x {
    if {abs($x - $at) < abs($x - [dict get $::pin_x $best])} {
      set best $column
    }
  }
  return $best
}

set spine_sinks {}
set memory_pins {}
foreach iterm [$clock getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  switch [[$inst getMaster] getName] {
    rnm_lane { continue }
    fakeram_256x128 { lappend memory_pins $iterm }
    default {
      lassign [$inst getLocation] x y
      dict lappend spine_sinks [nearest_column [ord::dbu_to_microns $x]] $iterm
    }
  }
}
foreach iterm [concat {*}[dict values $spine_sinks] $memory_pins] {
  $iterm disconnect
}
foreach column {0 1 2 3} {
  foreach entry [dict get $lane_pins $column] {
    [lindex $entry 0] disconnect
  }
}

# clock gates by column
# A gate whose registers stand in more than one column gets a copy in each further column, beside its registers and
# fed from that column's tap, so that no gated tree crosses the spine. Each copy takes the gate's own enables.
set copies 0
foreach column [dict keys $spine_sinks] {
  foreach iterm [dict get $spine_sinks $column] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        dict lappend groups [nearest_column [ord::dbu_to_microns $x]] $load
      }
    }
    dict for {other loads} $groups {
      if {$other == $column} {
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column_$other"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_column_$other"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach load $loads {
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $net
      }
      $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $copy setPlacementStatus PLACED
      dict lappend spine_sinks $other [$copy findITerm CLK]
      incr copies
    }
  }
}
puts "clock gates copied into further columns: $copies"

# clock buffers
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  set site 0.054
  set row 0.270
  $inst setLocation [ord::microns_to_dbu [expr {$site * round($x / $site)}]] \
    [ord::microns_to_dbu [expr {$row * round($y / $row)}]]
  $inst setPlacementStatus PLACED
  lappend ::clock_buffers $inst
  return $output
}
set clock_buffers {}
set trunk_nets [list $clock]

# trunk
# From the pin at the southwest corner the trunk rises in the west channel to the spine's centre line and runs along
# it to the spine's middle, where an H-tree splits it in two at the gaps between the memory pairs of the outer
# columns and again at the middle of each column, the taps. Every buffer stands in a channel, a memory gap or the
# spine's logic, and no stretch is longer than about 120 um.
set trunk_master BUFx16f_ASAP7_75t_L
set centre_y [expr {$spine_y + $spine_height / 2}]
set channel_x [expr {$west_x / 2}]
set port_box [[$block findBTerm clk] getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
proc gap_x {column} {
  expr {[column_x $column] + $::lane_width + ($::lane_pitch - $::lane_width) / 2}
}

set net [clock_buffer clock_corner $trunk_master $channel_x $port_y $clock]
lappend trunk_nets $net
set net [clock_buffer clock_spine_west $trunk_master $channel_x $centre_y $net]
lappend trunk_nets $net
set net [clock_buffer clock_feed $trunk_master [gap_x 0] [expr {$centre_y + 2.0}] $net]
lappend trunk_nets $net
set root [clock_buffer clock_centre $trunk_master [gap_x 1] $centre_y $net]
lappend trunk_nets $root
set branches [list [clock_buffer clock_branch_west $trunk_master [gap_x 0] [expr {$centre_y - 2.0}] $root] \
                   [clock_buffer clock_branch_east $trunk_master [gap_x 2] $centre_y $root]]
lappend trunk_nets {*}$branches

# taps
# Each tap drives its column's two lane clock pins through a buffer beside each pin, and the spine's registers
# through a branch of their own, whose tree is built below.
set spine_nets {}
foreach column {0 1 2 3} {
  set x [dict get $pin_x $column]
  set tap [clock_buffer clock_tap_$column $trunk_master $x $centre_y [lindex $branches [expr {$column / 2}]]]
  lappend trunk_nets $tap
  foreach entry [dict get $lane_pins $column] {
    lassign $entry iterm pin_x_at pin_y
    set side [expr {$pin_y > $centre_y ? "north" : "south"}]
    set near [expr {$pin_y > $centre_y ? $pin_y - 1.0 : $pin_y + 0.5}]
    $iterm connect [clock_buffer clock_lane_${column}_$side BUFx24_ASAP7_75t_L $pin_x_at $near $tap]
  }
  set spine [clock_buffer clock_spine_$column $trunk_master $x [expr {$centre_y - 4.0}] $tap]
  foreach iterm [dict get $spine_sinks $column] {
    $iterm connect $spine
  }
  lappend spine_nets $spine
}
global_connect

# trunk rule
# Double width and spacing on M6 and M7 halve the trunk's resistance and its coupling.
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# legal places for the trunk
detailed_placement
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
}

# register trees
# Each spine branch and each gated net gets a tree of its own, and hclk a small one.
set tree_nets {}
foreach net $spine_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -apply_ndr none

# memories on the register tree
# Each memory's clock pin joins the leaf net of the spine's own tree whose buffer is nearest to it.
proc tree_leaves {net} {
  set leaves {}
  if {$net eq "NULL"} {
    return {}
  }
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL"} {
      set output [$output getNet]
    }
    if {[string match BUF* [$master getName]] && $output ne "NULL"} {
      set drives_buffer 1
      lappend leaves {*}[tree_leaves $output]
    }
  }
  if {!$drives_buffer && [llength [lsearch -all -inline -regexp [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] {^(SDF|DLL)}]]} {
    lappend leaves $net
  }
  return $leaves
}

foreach iterm $memory_pins {
  set box [$iterm getBBox]
  set column [nearest_column [ord::dbu_to_microns [$box xMin]]]
  set best ""
  foreach leaf [tree_leaves [[[$block findInst clock_spine_$column] findITerm Y] getNet]] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of the spine tree near [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 1]
  puts "[[$iterm getInst] getName] clocked from [[lindex $best 1] getName]"
}

# Tree buffers for the Boolean registers land over the north lanes, so they join the strip as repair buffers do.
source flow/cluster/strip.tcl
join_strip
detailed_placement -max_displacement {100 50}

# balance
# Every leaf net of the register trees, and every column's lanes, is brought to the lanes' latest mean flop arrival
# (clock pin plus the lane's own mean insertion) as the tree first stands, since holding the lanes back would add
# to their insertion, already the largest. Early leaves get a buffer after their driver and early lanes one ahead of
# their column's two lane buffers, a pass at a time. A leaf net can also drive buffers of the tree below it, so the
# delay buffer takes only the net's registers and memories, or the branches below would slip a buffer a pass.
source flow/cluster/clock_report.tcl
source flow/cluster/clock_leaves.tcl
lassign [lane_insertion] lane_min lane_max
set lane_mean [expr {($lane_min + $lane_max) / 2.0}]
set_propagated_clock [all_clocks]

proc lane_arrivals {} {
  set found {}
  foreach column {0 1 2 3} {
    set times {}
    foreach side {north south} {
      set lane_pin [[[[ord::get_db_block] findInst clock_lane_${column}_$side] findITerm Y] getNet]
      foreach iterm [$lane_pin getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "rnm_lane"} {
          lappend times [expr {[get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise] + $::lane_mean}]
        }
      }
    }
    dict set found $column [tcl::mathfunc::max {*}$times]
  }
  return $found
}

set delay_master BUFx12f_ASAP7_75t_L
for {set pass 0} {$pass < 12} {incr pass} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
  set lanes [lane_arrivals]
  set sorted [lsort -real [dict values $leaves]]
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}[dict values $lanes]]
  }
  puts [format "balance pass %d: leaves %.1f to %.1f ps, lanes %s, target %.1f ps" $pass [lindex $sorted 0] \
    [lindex $sorted end] [lmap value [dict values $lanes] {format %.1f $value}] $target]
  set inserted 0
  dict for {name arrival} $leaves {
    if {$arrival < $target - 10.0} {
      set sinks {}
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        if {[regexp {^(SDF|DLL|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend sinks [get_full_name $pin]
        }
      }
      insert_buffer -buffer_cell $delay_master -net $name -load_pins $sinks \
        -buffer_name clock_balance_${pass}_$inserted
      incr inserted
    }
  }
  dict for {column arrival} $lanes {
    if {$arrival < $target - 10.0} {
      set feed [[[$block findInst clock_lane_${column}_north] findITerm A] getNet]
      lassign [[$block findInst clock_lane_${column}_north] getLocation] x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$feed getName] \
        -load_pins [list clock_lane_${column}_north/A clock_lane_${column}_south/A] \
        -location [list [ord::dbu_to_microns $x] [expr {$centre_y + 6.0 + $pass}]] \
        -buffer_name clock_lane_delay_${column}_$pass -net_name clock_lane_delay_${column}_$pass
      incr inserted
    }
  }
  if {$inserted == 0} {
    foreach {name arrival} [lrange [lsort -stride 2 -index 1 -real -decreasing $leaves] 0 9] {
      puts [format "late leaf %-60s %.1f ps" $name $arrival]
    }
    break
  }
}
# memories ahead of the registers
# A memory holds its inputs for 50 ps, which would take some six hold buffers on each of its 140 inputs. Its clock is
# therefore taken from the net of its column's register tree that arrives nearest to 80 ps before the registers,
# which the read paths gain and the short write and address paths can spare. A buffer beside that net's driver
# feeds the memory, so that the memory's pin and wire don't slow the registers below the net.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"
        && [$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

estimate_parasitics -placement
set memory_lead 80.0
foreach iterm $memory_pins {
  set box [$iterm getBBox]
  set column [nearest_column [ord::dbu_to_microns [$box xMin]]]
  $iterm disconnect
  set best ""
  foreach net [tree_nets [[[$block findInst clock_spine_$column] findITerm Y] getNet]] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lassign [[$driver getInst] getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
        set cost [expr {abs($arrival + 15.0 - ($target - $memory_lead)) + 0.3 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
      }
    }
  }
  lassign $best cost net x y
  $iterm connect [clock_buffer clock_memory_[llength $clock_buffers] BUFx12f_ASAP7_75t_L $x $y $net]
  puts "[[$iterm getInst] getName] clocked from [$net getName]"
}
global_connect

join_strip
detailed_placement -max_displacement {100 50}
check_placement -verbose
estimate_parasitics -placement
clock_figures

write_db $cluster/cts/4_1_clock.odb
