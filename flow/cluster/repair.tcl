source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/place/3_3_detail_place.odb
read_sdc constraints/func/rnm_cluster.sdc
set_dont_use [get_lib_cells $::env(DONT_USE)]

# test inputs free
# Case analysis would leave scan_en and test_mode unbuffered, so the flow times them as ordinary inputs. Sign-off
# times scan_en in shift and holds test_mode in both modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# planned clock latency
# The lane views carry the lane's own insertion in their arcs, so ahead of the tree every other clock pin is given
# the lane's mean insertion, where the tree will put it.
source flow/cluster/clock_report.tcl
lassign [lane_insertion] lane_min lane_max
set_clock_latency [expr {($lane_min + $lane_max) / 2.0}] [get_clocks clk]
set_clock_latency 0 [get_pins -of_objects [get_cells -filter "ref_name == rnm_lane"] -filter "name == clk"]

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# tie cells
# Synthesis leaves one tie cell for each constant, and the resizer buffers no tie net: on cluster route 4 one TIELO
# drove bit 7 of the configuration address to all eight lanes across 400 um (735 ps of slew). Each load takes a tie
# cell of its own beside its pin, legalized below.
foreach port [get_lib_pins -quiet {*/TIELOx1_ASAP7_75t_R/L */TIEHIx1_ASAP7_75t_R/H}] {
  repair_tie_fanout -separation 1.0 $port
}

# electrical and setup repair at the slow corner
# Legalization stretched some nets that cross the lanes, so their slew is repaired once more.
source flow/cluster/strip.tcl
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
join_strip
detailed_placement -max_displacement {100 50}
check_placement -verbose

write_db $cluster/place/3_place.odb
