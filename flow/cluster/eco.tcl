source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/route/5_2_route.odb
source flow/cluster/route_setup.tcl
source flow/cluster/clock_report.tcl
source flow/cluster/strip.tcl
source flow/cluster/hold.tcl
source flow/cluster/slew.tcl
source flow/cluster/lane_inputs.tcl
set block [ord::get_db_block]

# extracted parasitics
# The rules have one corner, so both timing corners read the same parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $cluster/route/5_2_route.spef
}
puts "eco: before"
timing_figures

# placement before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set rewired {}
global_route -start_incremental

# router shorts
# A net that the router left shorted is routed again. Where the short is against a lane, the net's cells within 3 um
# of that lane's outline, in the narrow channels between lanes, move out of the channel into the spine, because the
# router keeps reaching into the lane from a pin that close to its edge. While the net is routed again, the short's
# layer and the layer above are blocked in a strip 0.5 um wider than the short on each side, across the lane's
# height. On cluster route 6 the M6 landing of an M7 drop just inside a lane's east obstruction edge shorted the lane
# in every pass; with only the short's own neighbourhood blocked, the router dropped down the same M7 track 1.2 um
# further south (cluster route 7).
set short_blockages {}
proc lane_shorts {file} {
  set block [ord::get_db_block]
  set report [open $file]
  set text [read $report]
  close $report
  set margin [ord::microns_to_dbu 3.0]
  set spine_gap [ord::microns_to_dbu 2.0]
  set shorted {}
  set tech [ord::get_db_tech]
  set widen [ord::microns_to_dbu 0.5]
  foreach {match sources box layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = (\([^\n]*\)) on Layer (\S+)} $text] {
    set blocks {}
    set nets {}
    foreach source $sources {
      lassign [split $source :] kind name
      if {$kind eq "net" && ![[$block findNet $name] isSpecial]} {
        lappend nets $name
      } elseif {$kind eq "inst" && [[[$block findInst $name] getMaster] isBlock]} {
        lappend blocks [$block findInst $name]
      }
    }
    if {[llength $blocks]} {
      lassign [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} $box] left bottom right top
      set lane_box [[lindex $blocks 0] getBBox]
      set level [[$tech findLayer $layer] getRoutingLevel]
      foreach above [list $level [expr {$level + 1}]] {
        set strip_layer [$tech findRoutingLayer $above]
        if {$strip_layer eq "NULL"} {
          continue
        }
        lappend ::short_blockages [odb::dbObstruction_create $block $strip_layer \
          [expr {[ord::microns_to_dbu $left] - $widen}] [$lane_box yMin] \
          [expr {[ord::microns_to_dbu $right] + $widen}] [$lane_box yMax]]
      }
      puts "eco: $layer and the layer above blocked across [[lindex $blocks 0] getName] at x $left to $right for\
        [join $nets], shorted against it"
    }
    foreach name $nets {
      lappend shorted $name
      foreach lane $blocks {
        set box [$lane getBBox]
        foreach iterm [[$block findNet $name] getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          lassign [$inst getLocation] x y
          if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          if {[$box yMin] > [[$block getDieArea] yCenter]} {
            set y [expr {[$box yMin] - $spine_gap - [[$inst getMaster] getHeight]}]
          } else {
            set y [expr {[$box yMax] + $spine_gap}]
          }
          $inst setLocation $x $y
          puts "eco: [$inst getName] of shorted net $name moved out of the channel beside [$lane getName]"
        }
      }
    }
  }
  return [lsort -unique $shorted]
}
lappend rewired {*}[lane_shorts $cluster/reports/route_drc.rpt]

# wide clock leaves
# Some leaves of the register trees take lockup latches and registers from both sides of the spine, and their far
# ends miss the clock slew limit on the wire alone. Each sink more than 25 um from its leaf's driver moves to the
# nearest leaf of the same root (a clock port or a clock gate) whose driver is within 25 um of it and whose arrival
# is within 15 ps of its own. Hold repair below covers the latches' new arrival. Every register, latch and clock gate
# of both clocks counts: on cluster route 4, with scan flops and latches of clk alone, 63 pins of plain flops and hclk
# leaves stayed over 60 ps at TT. A net that drives a tree buffer is no leaf, though one may drive balance buffers: in
# a first try the gates on upper tree nets made those nets leaves, and registers moved onto them came 100 ps early.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The tree builder's dummy loads (clkload*) drive nothing, so a net that feeds one is still a leaf: the hclk leaf
# that fed clkload7 reached registers 70 um away at 62 ps of slew at TT on cluster route 12.
proc clock_leaf_nets {} {
  set leaves {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DFF|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set tree 0
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$load_inst getMaster] getName]]
          && ![regexp {^(clock_(balance|eco)_|clkload)} [$load_inst getName]]} {
        set tree 1
      }
    }
    if {!$tree} {
      dict set leaves [$net getName] [list [[$driver getInst] getLocation] [clock_root $net] \
        [get_property $pin arrival_max_rise]]
    }
  }
  return $leaves
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a copy of a buffer, fed from its input and placed at the centroid of the loads that it takes over
proc twin {driver loads name net_name} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  $twin setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

set slew_limit 60.0
set reach [ord::microns_to_dbu 25.0]
set match 15.0
set leaves [clock_leaf_nets]
set moved 0
set stranded {}
set dense {}
dict for {name leaf} $leaves {
  lassign $leaf origin root arrival
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst <= $slew_limit} {
    continue
  }
  lappend dense $name
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    if {[distance $location $origin] <= $reach} {
      continue
    }
    set nearest ""
    dict for {other candidate} $leaves {
      lassign $candidate place other_root other_arrival
      set gap [distance $location $place]
      if {$other ne $name && $other_root eq $root && abs($other_arrival - $arrival) <= $match && $gap <= $reach
          && ($nearest eq "" || $gap < $best)} {
        set nearest $other
        set best $gap
      }
    }
    if {$nearest eq ""} {
      dict lappend stranded $name $iterm
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $nearest]
    lappend rewired $name $nearest
    incr moved
  }
}

# Sinks with no other leaf in reach, mostly latches at the lanes' outer corners, are taken in groups of those within
# 20 um of each other by a repeater halfway along the wire from the leaf's driver.
set repeaters 0
set group_reach [ord::microns_to_dbu 20.0]
dict for {name iterms} $stranded {
  set origin [lindex [dict get $leaves $name] 0]
  while {[llength $iterms]} {
    set first [[lindex $iterms 0] getInst]
    set group {}
    set rest {}
    foreach iterm $iterms {
      if {[distance [[$iterm getInst] getLocation] [$first getLocation]] <= $group_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set iterms $rest
    set x 0
    set y 0
    set pins {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x [expr {([lindex $origin 0] + $x / [llength $group]) / 2}]
    set y [expr {([lindex $origin 1] + $y / [llength $group]) / 2}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_eco_repeater_$repeaters \
      -net_name clock_eco_repeater_$repeaters
    lappend rewired $name clock_eco_repeater_$repeaters
    incr repeaters
  }
}
puts "eco: $moved clock sinks moved to nearer leaves, $repeaters repeaters for the rest"

# dense clock leaves
# A leaf over the limit with all its sinks within reach keeps them (41 registers and two balance buffers on one BUFx8
# at 87.8 ps on cluster route 6, 67.4 ps at TT). A twin of its driver, fed from the same net and placed at the
# centroid of the registers farther from it, takes that half. Balance buffers stay on the leaf.
set split 0
foreach name $dense {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set origin [$driver getLocation]
  set keyed {}
  set spread 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set gap [distance [[$iterm getInst] getLocation] $origin]
    set spread [expr {max($spread, $gap)}]
    lappend keyed [list $gap $iterm]
  }
  if {[llength $keyed] < 16 || $spread > $reach} {
    continue
  }
  set far [lmap item [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end] {lindex $item 1}]
  set twin_net [twin $driver $far clock_eco_twin_$split clock_eco_twin_net_$split]
  $twin_net setSigType CLOCK
  lappend rewired $name [$twin_net getName] [[[$driver findITerm A] getNet] getName]
  puts "eco: leaf $name split, [llength $far] of [llength $keyed] registers to clock_eco_twin_$split"
  incr split
}

# lanes' latest flop
# Arrivals here carry the SDC's 5% late derate.
set derate 1.05
lassign [lane_insertion] lane_min lane_max
set lane_latest 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rnm_lane"] -filter "name == clk"] {
  set lane_latest [expr {max($lane_latest, [get_property $pin arrival_max_rise] + $lane_max * $derate)}]
}

# late leaves
# The trim ahead of global routing judged the balance buffers on routes that carried the trunk on M4 and M5. On M6
# and M7 the trunk reaches the lanes about 50 ps sooner, so a leaf whose mean arrival is after the lanes' latest flop
# loses the balance buffer that drives it, as in the trim.
source flow/cluster/clock_leaves.tcl
set trimmed 0
dict for {name arrival} [leaf_arrivals] {
  set net [$block findNet $name]
  set output [$net getFirstOutput]
  if {$arrival <= $lane_latest || $output eq "NULL" || ![string match clock_balance_* [[$output getInst] getName]]} {
    continue
  }
  set driver [$output getInst]
  set input [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  lappend rewired [$input getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr trimmed
}
puts [format "eco: lanes' latest flop %.1f ps, %d balance buffers removed from later leaves" $lane_latest $trimmed]

# early registers
# The cluster's registers must stand within the skew limit of the lanes' latest flop. Those earlier than that less
# 8 ps of margin take a delay buffer on their leaf. Lockup latches and plain flops count as well as scan flops: on
# cluster route 4 the earliest clk register flat was a lockup latch. The split leaves' twins are left out, since their
# new nets have no wire yet and read early.
set skew_limit 90.0
set floor [expr {$lane_latest - ($skew_limit - 8.0) * $derate}]
set early {}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  if {[string match clock_eco_twin_net_* [[$iterm getNet] getName]]} {
    continue
  }
  if {[get_property $pin arrival_max_rise] < $floor} {
    dict lappend early [[$iterm getNet] getName] [get_full_name $pin]
  }
}
set delayed 0
# A BUFx2 driving 16 registers gave 96 ps of clock slew at SS, so a delay buffer with more than 6 loads is a BUFx4.
# The early registers of a leaf are grouped within 25 um of each other, and each group takes a buffer of its own at
# its centroid: one BUFx4 for a leaf's registers in the spine and in the Boolean strip, 80 um apart across a lane,
# gave 135 ps of clock slew at SS on cluster route 12.
dict for {name pins} $early {
  set groups {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list [list $x $y] [list [list $pin $x $y]]]
    } else {
      lset groups $found 1 end+1 [list $pin $x $y]
    }
  }
  foreach group $groups {
    set members [lindex $group 1]
    set cell [expr {[llength $members] > 6 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -net $name -load_pins [lmap member $members {lindex $member 0}] \
      -buffer_name clock_eco_delay_$delayed -net_name clock_eco_delay_$delayed
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    set delay_net [[sta::sta_to_db_pin [get_pins [lindex $members 0 0]]] getNet]
    set buffer [[$delay_net getFirstOutput] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend rewired $name [$delay_net getName]
    incr delayed
  }
}
puts [format "eco: lanes' latest flop %.1f ps, floor %.1f ps, %d registers on %d leaves delayed" $lane_latest $floor \
  [llength [concat {*}[dict values $early]]] $delayed]

# repair on the extracted parasitics
# The extraction holds only the nets that exist, and the resizer times a net that it creates with no wire at all, so
# a buffer that repair_design or setup repair inserts comes out undersized once routed. Slew and setup are therefore
# repaired by sizing only, which keeps every net and its parasitics. A driver of a pin over its slew target (225 ps
# or the Liberty's limit) takes the next larger drive of its kind until no pin is over. Hold buffers are short and
# stay beside their endpoints.
set upsized 0
for {set pass 0} {$pass < 4} {incr pass} {
  set drivers [slew_drivers]
  puts "eco: slew pass $pass, [llength $drivers] drivers"
  if {![llength $drivers]} {
    break
  }
  foreach name $drivers {
    set target [stronger [get_property [get_cells $name] ref_name]]
    if {$target ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
      incr upsized
    }
  }
}
puts "eco: $upsized drivers upsized for slew, [llength [slew_violators]] pins left over their limit"

# twin buffers
# A buffer still over the slew limit at its largest size drives too many loads over too long a wire (49 loads on one
# BUFx8 in cluster route 5). A twin of the same size, placed at the centroid of the loads farther from it and fed
# from the same net, takes those loads. Its net is named apart from it: a cell and a net of one name break the
# netlist for Yosys and the parasitics for the sign-off run (cluster route 6).
set twins 0
foreach name [slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    continue
  }
  set origin [$inst getLocation]
  set keyed {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend keyed [list [distance [[$iterm getInst] getLocation] $origin] $iterm]
    }
  }
  if {[llength $keyed] < 8} {
    continue
  }
  set far [lmap item [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end] {lindex $item 1}]
  set net [[$output getNet] getName]
  set twin_net [twin $inst $far slew_twin_$twins slew_twin_net_$twins]
  lappend rewired $net [$twin_net getName] [[[$inst findITerm A] getNet] getName]
  incr twins
}

# repeaters on long nets
# A buffer at its largest size with few loads that still misses the limit drives one long wire: on cluster route 12
# two repair buffers left in the south channel by a global-route detour drove 146 um back up to the spine (282 ps at
# sign-off). A repeater halfway to the loads' centroid takes the loads.
set repeaters 0
foreach name [slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads] || [llength $loads] >= 8} {
    continue
  }
  lassign [$inst getLocation] x y
  set load_x 0
  set load_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] at_x at_y
    incr load_x $at_x
    incr load_y $at_y
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] slew_repeater_$repeaters]
  $repeater setLocation [expr {($x + $load_x / [llength $loads]) / 2}] [expr {($y + $load_y / [llength $loads]) / 2}]
  $repeater setPlacementStatus PLACED
  set repeated [odb::dbNet_create $block slew_repeater_net_$repeaters]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $repeated
  }
  lappend rewired [$net getName] [$repeated getName]
  incr repeaters
}
global_connect
puts "eco: $twins buffers given a twin, $repeaters repeaters, [llength [slew_violators]] pins left over their limit"

# Setup is repaired to 12 ps, which leaves room above flat timing's margin of 5 ps. The lanes' input values follow
# the slews that the first round leaves, and a second round repairs against them.
for {set round 0} {$round < 2} {incr round} {
  annotate_lane_inputs
  repair_timing -setup -setup_margin 12 -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
# Sign-off read +4.95 ps of hold after a margin of 5 ps here (cluster route 4), so the margin is 8 ps.
repair_hold -hold_margin 8 -max_buffer_percent 5

# legalization of the new and resized cells only
join_strip
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins were added, moved or resized
set touched [lsort -unique $rewired]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
source flow/cluster/trunk_spacing.tcl
set blockages {}
foreach strip [trunk_strips] {
  lassign $strip layer left bottom right top
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top]
}
set crowded [crowded_nets [trunk_bands]]
lappend touched {*}$crowded
puts "eco: [llength $crowded] nets too near the trunk, [llength $blockages] tracks beside it blocked"
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $cluster/reports/congestion_eco.rpt

# detailed route of the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $cluster/reports/eco_drc.rpt -output_maze $cluster/route/eco_maze.log -drc_report_iter_step 5 \
  -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}

# shorts of the ECO's own routing
# The ECO's routing can leave a short against a lane of its own (an M6 net into lane 4's edge on cluster route 6).
# Its nets are treated as the first route's shorts and routed once more with the rest in place.
set report [open $cluster/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
  global_route -start_incremental
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set again [lane_shorts $cluster/reports/eco_drc.rpt]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict get $places [$inst getName]] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[dict get $places [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend again [[$iterm getNet] getName]
        }
      }
    }
  }
  detailed_placement -max_displacement {100 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [lsort -unique $again] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $violations violations after routing, [llength [lsort -unique $again]] nets to route once more"
  global_route -end_incremental
  detailed_route -output_drc $cluster/reports/eco_repeat_drc.rpt -output_maze $cluster/route/eco_repeat_maze.log \
    -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
}
foreach blockage [concat $blockages $short_blockages] {
  odb::dbObstruction_destroy $blockage
}

puts "eco: [llength [crowded_nets [trunk_bands]]] nets too near the trunk after routing"
check_antennas -report_file $cluster/reports/eco_antennas.rpt

write_db $cluster/route/5_3_eco.odb
