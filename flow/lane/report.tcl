source flow/common/open.tcl
read_db build/rnm_lane/6_repair.odb
read_sdc constraints/func/rnm_lane.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
file mkdir build/rnm_lane/reports

# timing at each corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "worst setup and hold paths at $corner"
  report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 > build/rnm_lane/reports/worst_path.rpt

# cells by function and threshold
set block [ord::get_db_block]
set counts {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regexp {^([A-Za-z]+)[^_]*_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind vt
  dict incr counts $kind
  dict incr counts vt_$vt
  dict incr counts all
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
foreach vt {L R SL} {
  dict incr counts vt_$vt 0
}
foreach key [lsort [dict keys $counts]] {
  puts [format "cells %-10s %6d" $key [dict get $counts $key]]
}
puts [format "slvt share %.2f %%" [expr {100.0 * [dict get $counts vt_SL] / [dict get $counts all]}]]

report_design_area
puts [format "cell area without taps %.0f um2" $area]

write_def build/rnm_lane/6_repair.def

# trial global route
source $platform/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file build/rnm_lane/reports/congestion.rpt
