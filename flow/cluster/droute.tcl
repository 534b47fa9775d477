source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/route/5_1_groute.odb

# signals stay on M2 to M7, the global router's M8 being only a means to open M7 over the lanes
# The router takes its layers from set_routing_layers, and refuses its own layer options (DRT-0509).
file mkdir $cluster/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $cluster/reports/route_drc.rpt -output_maze $cluster/route/maze.log -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}

# antennas
# The kit has no antenna rules, so this is expected to find nothing, as on the lane.
check_antennas -report_file $cluster/reports/antennas.rpt

write_db $cluster/route/5_2_route.odb
