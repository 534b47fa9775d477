run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,instances
rnm_lane_place_1,placed,0.009,0.000,-0.0024,0,,4212,48.7,30474
rnm_lane_place_2,placed,0.011,0.000,-0.0024,,,4298,55.8,31005
rnm_lane_place_3,placed,0.011,0.000,-0.0024,,,4300,55.0,31017
rnm_lane_place_4,placed,0.030,0.000,-0.0023,0,,4309,55.1,31269
rnm_lane_place_5,placed,0.0385,0.000,-0.0023,0,,4275,54.7,30807
rnm_cluster_place_1,placed,0.006,0.000,,,,,,
rnm_cluster_place_2,placed,0.011,0.000,,,,3473,68.3,37101
rnm_lane_route_1,routed,0.0105,0.000,0.0076,0,0,4747,60.75,35798
rnm_lane_route_2,routed,0.0136,0.000,0.0085,0,0,4717,60.36,34946
rnm_cluster_route_1,clock tree,0.0102,0.000,0.0089,overflow,,,,
rnm_lane_route_3,routed,0.0234,0.000,0.0090,0,0,4681,59.89,34088
rnm_cluster_route_2,global route,,,,0,,,,
rnm_cluster_route_3,routed,-0.0167,-0.0692,0.0052,0,1,3756,,
rnm_cluster_eco_1,routed,0.0086,0.000,0.0019,0,0,3760,,
rnm_lane_route_4,routed,0.0157,0.000,0.0106,0,0,4457,57.44,31093
rnm_cluster_route_4,routed,0.0101,0.000,0.0050,0,1,3845,,31056
rnm_lane_place_6,placed,0.0469,0.000,-0.0023,0,,4293,55,,
rnm_cluster_route_5,routed,-0.0025,-0.0025,0.0080,0,1,3846,,
rnm_cluster_route_6,routed,0.0119,0.000,0.0074,0,1,3868,,
rnm_cluster_route_7,routed,0.0101,0.000,0.0078,0,1,,,
rnm_cluster_route_8,routed,0.0101,0.000,0.0078,0,0,3869,,
rnm_cluster_route_9,global_route,-0.277,-2.030,,0,,,,
rnm_cluster_route_10,global_route,,,,0,,,,
rnm_cluster_route_12,routed,0.000,0.000,0.0080,0,3,3961,69.1,29622
rnm_cluster_eco_2,routed,0.000,0.000,0.0080,0,0,3961,69.1,29623
