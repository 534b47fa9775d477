source flow/cluster/open.tcl
source flow/cluster/chains.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/place/3_1_scan.odb
read_sdc constraints/func/rnm_cluster.sdc
set_dont_use [get_lib_cells $::env(DONT_USE)]

# test inputs free
# Case analysis would leave scan_en and test_mode unbuffered, so the flow times them as ordinary inputs. Sign-off
# times scan_en in shift and holds test_mode in both modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# planned clock latency
# The lane views carry the lane's own insertion in their arcs, so ahead of the tree every other clock pin is given
# the lane's mean insertion, where the tree will put it.
source flow/cluster/clock_report.tcl
lassign [lane_insertion] lane_min lane_max
set_clock_latency [expr {($lane_min + $lane_max) / 2.0}] [get_clocks clk]
set_clock_latency 0 [get_pins -of_objects [get_cells -filter "ref_name == rnm_lane"] -filter "name == clk"]

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# clock domain of each flop
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}

# serpentine order
# Units are taken in 10 um columns from west to east, north-going and south-going in turn.
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set column [expr {int($x / 10000)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {segment first_net} {
  set previous $first_net
  foreach inst $segment {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# core chains
# The clk flops of the top are cut into eight segments of whole units. Each goes into its chain at the link, from
# the scan input or a lane's lockup latch to the next lane or the scan output, that passes nearest to it, and is
# followed by a lockup latch of its own where a lane comes next.
proc link_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    dict set ends [expr {[$iterm isOutputSignal] ? "driver" : "load"}] $iterm
  }
  foreach bterm [$net getBTerms] {
    dict set ends [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}] $bterm
  }
  return $ends
}

set core_units [serpentine [units [dict get $flops clk]]]
set total [llength [dict get $flops clk]]
set chain 0
set segment {}
set count 0
set segments {}
foreach unit $core_units {
  lappend segment $unit
  incr count [llength $unit]
  if {$chain < 7 && $count >= $total / 8} {
    lappend segments $segment
    set segment {}
    set count 0
    incr chain
  }
}
lappend segments $segment

set clock [[$block findBTerm clk] getNet]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
for {set chain 0} {$chain < 8} {incr chain} {
  set units [lindex $segments $chain]
  set segment [concat {*}$units]
  set x 0
  set y 0
  foreach inst $segment {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set middle [list [expr {$x / [llength $segment]}] [expr {$y / [llength $segment]}]]

  set links [list [port_net "scan_in\[$chain\]"]]
  for {set position 0} {$position < 7} {incr position} {
    lappend links [$block findNet scan_link_${chain}_$position]
  }
  lappend links [port_net "scan_out\[$chain\]"]
  set best ""
  foreach link $links {
    set ends [link_ends $link]
    set cost [expr {[distance [centre [dict get $ends driver]] $middle] + [distance [centre [dict get $ends load]] $middle]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $link $ends]
    }
  }
  lassign $best cost link ends
  set driver [centre [dict get $ends driver]]
  set load [centre [dict get $ends load]]
  set reversed [concat {*}[lreverse $units]]
  if {[distance $driver [centre [lindex $reversed 0]]] + [distance [centre [lindex $reversed end]] $load]
      < [distance $driver [centre [lindex $segment 0]]] + [distance [centre [lindex $segment end]] $load]} {
    set segment $reversed
  }

  set end [dict get $ends load]
  $end disconnect
  set tail [stitch $segment $link]
  if {[string match *dbBTerm* $end]} {
    $end connect $tail
  } else {
    set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_top]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $tail
    set output [odb::dbNet_create $block scan_top_${chain}]
    [$latch findITerm Q] connect $output
    $end connect $output
    lassign [centre [lindex $segment end]] latch_x latch_y
    $latch setLocation $latch_x $latch_y
    $latch setPlacementStatus PLACED
  }
  set from [dict get $ends driver]
  if {[string match *dbITerm* $from]} {
    set from [[$from getInst] getName]
  } else {
    set from [$from getName]
  }
  puts "chain $chain: [llength $segment] top flops after $from"
}

# fabric chain
set segment [concat {*}[serpentine [units [dict get $flops hclk]]]]
set tail [stitch $segment [port_net "scan_in\[8\]"]]
set port [$block findBTerm "scan_out\[8\]"]
set old [$port getNet]
$port connect $tail
if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
  odb::dbNet_destroy $old
}
puts "chain 8: [llength $segment] hclk flops"

set open {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "scan inputs left open: [lrange $open 0 9]"
}

# port buffers and electrical repair
# The margins leave room for the moves of legalization and setup repair.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# repair buffers in the boolean strip
source flow/cluster/strip.tcl
join_strip

write_db $cluster/place/3_2_global_place.odb
