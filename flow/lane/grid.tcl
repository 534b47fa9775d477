source flow/common/open.tcl
source flow/lane/pdn.tcl
read_db build/rnm_lane/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
define_lane_grid [ord::get_db_block]
pdngen

write_db build/rnm_lane/3_grid.odb
