source flow/common/open.tcl
read_db build/rnm_lane/7_straps.odb
set ::clock_tree_built 1
read_sdc constraints/func/rnm_lane.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $::env(DONT_USE)]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells HB*]
file mkdir build/rnm_lane/reports

# global route
source $platform/fastroute.tcl
global_route -congestion_report_file build/rnm_lane/reports/congestion.rpt -verbose

# repair on routed wires
# Slew, setup and hold are repaired again on the global routes, and the wires of moved cells are routed again. The
# slew margin covers the extracted wires, on which the scan enable's last loads read 254 ps at FF against the SDC's
# 250 ps after a repair with 15 % of margin.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_utilization 62
repair_timing -hold -hold_margin 12 -max_utilization 62
detailed_placement
global_route -end_incremental -congestion_report_file build/rnm_lane/reports/congestion_repaired.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db build/rnm_lane/8_global_route.odb
