source flow/common/open.tcl
read_db $::env(VIEW_DB)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# ports without a wire
source flow/views/port_wires.tcl
wire_bare_ports

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rnm_lane_$corner.spef
file delete rnm_lane.totCap

# netlist and constraints
if {$corner eq "slow"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/rnm_lane.v
  set ::clock_tree_built 1
  read_sdc constraints/func/rnm_lane.sdc
  write_sdc -no_timestamp $out/rnm_lane.sdc
}
