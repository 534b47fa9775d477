# lane view at a slow input edge
# The ECO moves each lane input's setup value towards this view's by the slew that the pin sees (lane_inputs.tcl).
# Every data input takes the edge in place of its driving cell. The placement views and the LEF stay as
# abstract.tcl writes them, so this session writes only the timing model.
rename set_driving_cell stock_set_driving_cell
proc set_driving_cell {args} {}

rename write_timing_model stock_write_timing_model
proc write_timing_model {args} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_transition $::env(ABSTRACT_EDGE_PS) $inputs
  stock_write_timing_model -library_name rnm_lane_slow_edge $::env(ABSTRACT_EDGE_LIB)
}

rename write_abstract_lef stock_write_abstract_lef
proc write_abstract_lef {args} {}

source flow/cluster/abstract.tcl
