source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/route/5_0_trim.odb
set block [ord::get_db_block]
source flow/cluster/trunk_route.tcl
file mkdir $cluster/reports
route_trunk_on_top -congestion_iterations 50 -congestion_report_file $cluster/reports/congestion.rpt -verbose
source flow/cluster/route_setup.tcl

# repair on the routes
# Electrical repair first, then setup at the slow corner and hold at both, each followed by legalization and an
# incremental route of the nets it touched.
source flow/cluster/strip.tcl
source flow/cluster/hold.tcl
proc reroute {} {
  global_route -start_incremental
  join_strip
  detailed_placement -max_displacement {100 50}
  global_route -end_incremental -congestion_report_file $::cluster/reports/congestion_repair.rpt
}
# Slew is repaired to 20% inside the SDC's 250 ps on the global routes. Release 1.0 repaired to 237.5 ps here and its
# detailed routes ended up to 12.5 ps above that; the ECO then holds 225 ps on the extracted wires.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
reroute
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 10 -max_buffer_percent 30
reroute

# The hold buffers and the rerouted nets move setup and slew again, so a last round repairs them again, setup and
# hold with less margin.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 5
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 5 -max_buffer_percent 30
reroute
check_placement -verbose

# trunk layers
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  puts "trunk [$net getName]: [dict map {layer length} $lengths {format %.0f [ord::dbu_to_microns $length]}] um"
}

# timing on the routes
estimate_parasitics -global_routing
source flow/cluster/clock_report.tcl
timing_figures

write_db $cluster/route/5_1_groute.odb
