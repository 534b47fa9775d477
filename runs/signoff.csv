name,figure,value
rnm_cluster,bench_cycles,178685
rnm_cluster,bench_power_from_ns,166042
rnm_cluster,bench_power_to_ns,166282
rnm_cluster,bench_step_cycles,86
rnm_cluster,cell_area_um2,3960.83
rnm_cluster,core_area_um2,117676
rnm_cluster,die_area_um2,118040
rnm_cluster,excepted_endpoints,344
rnm_cluster,exceptions,12
rnm_cluster,hold_slack_ns,0.008011
rnm_cluster,max_delays_ns,0.943
rnm_cluster,period_ns,0.943
rnm_cluster,power_mw,184.185
rnm_cluster,setup_slack_ns,0
rnm_cluster,steps_per_us,12.3256
rnm_cluster,synth_cells,22163
rnm_cluster,timed_endpoints,18478
rnm_cluster,wire_length_um,691368
rnm_lane,bench_cycles,178685
rnm_lane,bench_power_from_ns,166042
rnm_lane,bench_power_to_ns,166282
rnm_lane,bench_step_cycles,86
rnm_lane,cell_area_um2,4457.32
rnm_lane,core_area_um2,7814.73
rnm_lane,die_area_um2,8209.56
rnm_lane,excepted_endpoints,0
rnm_lane,exceptions,3
rnm_lane,hold_slack_ns,0.010621
rnm_lane,period_ns,0.943
rnm_lane,power_mw,13.202
rnm_lane,setup_slack_ns,0.015651
rnm_lane,synth_cells,31399
rnm_lane,timed_endpoints,20087
rnm_lane,wire_length_um,169302
