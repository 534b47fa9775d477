source flow/common/open.tcl
source flow/lane/clock_report.tcl
source flow/lane/chains.tcl
read_db build/rnm_lane/6_repair.odb
read_sdc constraints/func/rnm_lane.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
file mkdir build/rnm_lane/reports

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# clock tree
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
repair_clock_inverters
# The root is a BUFx12f and the levels below it BUFx8 at most. Dummy loads are left out: they added 276 cells to
# the first tree.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# tree buffers off the multiplier rows
# The multiplier arrays draw the most current in the lane, and a tree buffer among them adds its own. Buffers that
# drive other buffers are moved out of each array's whole extent (2 to 98 % of its cells in x and in y, and 2 um
# around it); leaf buffers, which clock the arrays' 84 pipeline flops each, out of its central 80 % only. Each group
# is legalized with every other cell fixed and the blockages in place, which then go.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $placed $inst]} {
    lappend tree_buffers $inst
  }
}
proc drives_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc array_box {block m low high margin} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first "multiply\\\[$m\\\]" [$inst getName]] == 0} {
      set box [$inst getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  set first [expr {$count * $low / 100}]
  set last [expr {$count * $high / 100}]
  return [list [expr {[lindex $xs $first] - $margin}] [expr {[lindex $ys $first] - $margin}] \
    [expr {[lindex $xs $last] + $margin}] [expr {[lindex $ys $last] + $margin}]]
}
set um [$block getDbUnitsPerMicron]
set groups [dict create upper {} leaf {}]
foreach inst $tree_buffers {
  dict lappend groups [expr {[drives_buffer $inst] ? "upper" : "leaf"}] $inst
}
foreach {group low high margin} [list upper 2 98 [expr {2 * $um}] leaf 10 90 0] {
  set moving {}
  foreach inst [dict get $groups $group] {
    dict set moving $inst 1
  }
  set blockages {}
  for {set m 0} {$m < 4} {incr m} {
    set box [array_box $block $m $low $high $margin]
    lappend blockages [odb::dbBlockage_create $block {*}$box]
    set microns [lmap value $box {expr {$value / double($um)}}]
    puts "multiplier $m: $group tree buffers kept out of ([join $microns {, }]) um"
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "clock tree: [dict size $moving] $group buffers legalized"
}
puts "clock tree: [llength $tree_buffers] buffers"

# scan chains by leaf
restitch_chains $block [order_chains_by_leaf $block 8]
write_scan_chains $block build/rnm_lane/scan_chains.txt build/rnm_lane/7_cts.odb

# constraints with the tree
# The SDC is read again once the tree is built, so the port delays count from the mean register arrival.
set ::clock_tree_built 1
read_sdc constraints/func/rnm_lane.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# test inputs for hold only
# Sign-off times scan_en in shift alone, at 10 ns, and holds test_mode constant in both modes. The flow keeps the
# hold paths of both and drops their setup paths at the functional period, whose repair only adds area.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# hold buffers
# The kit's hold buffers give more delay for their area than BUFx2, and nearly every scan link needs one.
unset_dont_use [get_lib_cells HB*]
report_clock_arrival build/rnm_lane/reports/clock_cts.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at the slow corner, then hold at both
# Hold keeps 12 ps in hand because the lane's hold reads 4 to 6 ps worse in flat timing of the cluster.
repair_timing -setup -setup_margin 10 -max_utilization 62
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 12 -max_utilization 62
puts "hold repair: [expr {[llength [$block getInsts]] - $cells}] cells added"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_arrival build/rnm_lane/reports/clock_repaired.rpt

write_db build/rnm_lane/7_cts.odb
