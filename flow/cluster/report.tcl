source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/place/3_place.odb
read_sdc constraints/func/rnm_cluster.sdc
source flow/cluster/clock_report.tcl
lassign [lane_insertion] lane_min lane_max
set_clock_latency [expr {($lane_min + $lane_max) / 2.0}] [get_clocks clk]
set_clock_latency 0 [get_pins -of_objects [get_cells -filter "ref_name == rnm_lane"] -filter "name == clk"]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
file mkdir $cluster/reports

# timing at the slow corner
report_tns -digits 1
report_wns -digits 1
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $cluster/reports/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells by kind and threshold
# Taps and endcaps are left out of the counts, and macros are counted apart.
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    continue
  }
  regexp {^([A-Za-z]+)[^_]*_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind vt
  dict incr counts $kind
  dict incr counts vt_$vt
  dict incr counts all
}
dict for {key count} [lsort -stride 2 $counts] {
  puts [format "cells %-10s %6d" $key $count]
}
set slvt [expr {[dict exists $counts vt_SL] ? [dict get $counts vt_SL] : 0}]
puts [format "slvt share %.1f %%" [expr {100.0 * $slvt / [dict get $counts all]}]]
report_design_area

# m7 landing points
# Every lane must see the M7 straps of each net at the same offsets from its own origin.
set landings {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rnm_lane"} {
      continue
    }
    set box [$inst getBBox]
    set offsets {}
    foreach x [lsort -integer -unique $straps] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend offsets [expr {$x - [$box xMin]}]
      }
    }
    dict lappend landings $net_name $offsets
  }
}
dict for {net_name lanes} $landings {
  if {[llength [lsort -unique $lanes]] != 1} {
    error "$net_name M7 straps land differently on the lanes: $lanes"
  }
  puts "$net_name M7 straps land alike on [llength $lanes] lanes, at [llength [lindex $lanes 0]] points across each"
}

