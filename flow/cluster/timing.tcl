source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/cts/4_1_clock.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival once the tree is marked built.
set ::clock_tree_built 1
read_sdc constraints/func/rnm_cluster.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $::env(DONT_USE)]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# electrical, setup at the slow corner and hold at both
source flow/cluster/strip.tcl
source flow/cluster/hold.tcl
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 10 -max_buffer_percent 30
join_strip
detailed_placement -max_displacement {100 50}
check_placement -verbose
estimate_parasitics -placement
source flow/cluster/clock_report.tcl
timing_figures

write_db $cluster/cts/4_2_timing.odb
