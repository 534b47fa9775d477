source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/cts/4_2_timing.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_sdc constraints/func/rnm_cluster.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $::env(DONT_USE)]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# layers and capacities
# The router blocks the top signal layer over a block whose obstructions reach the layer below it, which would close
# M7 over the lanes, the only way across them. Its layer range therefore ends at M8, whose capacity is taken away, so
# M8 and M9 keep power only. Clock nets between buffers start at M4: held to M6 and M7, the 1,400 short nets of the
# register trees overflowed those layers in the spine. The trunk's layers are reported below. M6 and M7 have twice the lower layers' pitch and lose a twentieth to the derating,
# not a quarter.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.05
set_global_routing_layer_adjustment M8 1.0

file mkdir $cluster/reports
global_route -congestion_iterations 30 -congestion_report_file $cluster/reports/congestion.rpt -verbose

# repair on the routes
# Electrical repair first, then setup at the slow corner and hold at both, each followed by legalization and an
# incremental route of the nets it touched.
source flow/cluster/strip.tcl
proc reroute {} {
  global_route -start_incremental
  join_strip
  detailed_placement -max_displacement {100 50}
  global_route -end_incremental -congestion_report_file $::cluster/reports/congestion_repair.rpt
}
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
reroute
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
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
