source flow/common/open.tcl
source flow/lane/chains.tcl
read_db build/rnm_lane/5_place.odb
read_sdc constraints/func/rnm_lane.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# scan flops by place
# The lane has no synchronizer, so any flop may end a chain.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    error "[$inst getName] is a [$master getName], not a scan flop"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain order
# Chains 0 to 7 take equal vertical stripes from west to east, like their ports. Each chain climbs the west half of
# its stripe and comes back down the east half, row by row in a serpentine, so it begins and ends near the pin edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc serpentine {flops rows_up row_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    set rank [expr {$rows_up ? $row : -$row}]
    lappend keyed [list $rank [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set by_x [lsort -integer -index 1 $flops]
set count [llength $by_x]
set chains {}
for {set k 0} {$k < 8} {incr k} {
  set stripe [lrange $by_x [expr {$k * $count / 8}] [expr {($k + 1) * $count / 8 - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1 $row_height]
  lappend order {*}[serpentine [lrange $stripe $half end] 0 $row_height]
  lappend chains $order
}

# stitching
# The RTL reads no scan_in, so each gets a port buffer here. It ties every scan_out low through a buffer, which is
# kept as the port buffer and takes the chain's last QN. A tie or buffer left without loads goes.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

set removed 0
for {set k 0} {$k < 8} {incr k} {
  set order [lindex $chains $k]
  set port [$block findBTerm "scan_in\[$k\]"]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "scan_in_buffer_$k"]
  $buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_$k"]
  [$buffer findITerm Y] connect $net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_[llength $order]_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set port_buffer [driver_of $port_net]
  if {$port_buffer eq "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$k\] is not driven by a port buffer"
  }
  set input [$port_buffer findITerm A]
  set tied [$input getNet]
  $input disconnect
  $input connect $net

  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set inst [driver_of $tied]
    if {$inst eq "NULL" || ![regexp {^(BUF|TIELO)} [[$inst getMaster] getName]]} {
      error "scan_out\[$k\] tie net $tied is driven by an unexpected cell"
    }
    set upstream [expr {[$inst findITerm A] eq "NULL" ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
    incr removed
    set tied $upstream
  }
}
puts "scan: [llength $flops] flops in 8 chains of [lmap chain $chains {llength $chain}], $removed tie cells removed"

# tie cells
# Synthesis shares one TIELO among up to 221 inputs across the lane, whose net had a slew of 2.7 ns. The inputs
# are grouped by 5 um tiles, and each tile gets a tie cell of its own at the middle of its inputs. A tie cell for
# every input would take 950 cells.
set tile [expr {5 * $um}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set ties 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tie_master} {
    continue
  }
  set tied [[$inst findITerm L] getNet]
  set groups {}
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      dict lappend groups [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {key loads} $groups {
    set x 0
    set y 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set tie [odb::dbInst_create $block $tie_master "tie_[$tied getName]_$ties"]
    $tie setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "tie_net_$ties"]
    [$tie findITerm L] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr ties
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $tied
}
puts "ties: $ties tie cells"

# scan wires
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_scan_chains $block build/rnm_lane/scan_chains.txt build/rnm_lane/5_stitch.odb
write_db build/rnm_lane/5_stitch.odb
