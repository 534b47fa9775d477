source flow/common/open.tcl
read_verilog build/rnm_lane/synth/1_2_yosys.v
link_design rnm_lane
read_sdc constraints/func/rnm_lane.sdc

# outline
# An even row count gives an exact 3:2 outline on the site grid and puts like rails at both core edges, so a mirrored
# lane keeps its rails. 274 rows place the lane near 55 %, which leaves room for the tree and hold buffers under the
# routed 58 %.
set site [core_site]
set row_height [ord::dbu_to_microns [$site getHeight]]
set rows 274
set height [expr {$rows * $row_height}]
set width [expr {$height * 1.5}]
set margin [expr {4 * $row_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# pin order along the spine edge
# From west to east: chains 0 to 3, the fields of slots 0 and 1, Boolean nets, import and export channel 0, configuration
# read data, the control fields around the clock pin in the middle, configuration writes, channel 1, the fields of slots
# 2 and 3, and chains 4 to 7. The clock pin then stands where the cluster's tree taps the lane.
proc bits {name first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set order {}
foreach k {0 1 2 3} {
  lappend order "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend order {*}[bits instr 0 43]
lappend order {*}[bits bool_in 0 7] {*}[bits bool_out 0 7]
lappend order "import_valid\[0\]" {*}[bits import_data 0 23]
lappend order "export_valid\[0\]" {*}[bits export_data 0 23]
lappend order {*}[bits cfg_rdata 0 23]
lappend order rst_n instr_valid {*}[bits instr 88 107]
lappend order clk
lappend order {*}[bits instr 108 127]
lappend order cfg_valid cfg_write {*}[bits cfg_addr 0 7] {*}[bits cfg_wdata 0 23]
lappend order "import_valid\[1\]" {*}[bits import_data 24 47]
lappend order "export_valid\[1\]" {*}[bits export_data 24 47]
lappend order {*}[bits instr 44 87]
lappend order scan_en test_mode
foreach k {4 5 6 7} {
  lappend order "scan_in\[$k\]" "scan_out\[$k\]"
}

set ports [get_ports *]
if {[llength $order] != [llength $ports]} {
  error "pin order names [llength $order] of [llength $ports] ports"
}

# pins on the south edge
# Neighbours alternate between M3 and M5, each snapped to its own track, so pins of one layer stand two slots apart.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count pitch
  set origin [ord::dbu_to_microns $origin]
  set pitch [ord::dbu_to_microns $pitch]
  expr {$origin + $pitch * round(($x - $origin) / $pitch)}
}
set first 2.0
set step [expr {($width - 2 * $first) / ([llength $order] - 1)}]
set index 0
foreach name $order {
  if {[get_ports $name] eq ""} {
    error "no port $name"
  }
  set x [expr {$first + $index * $step}]
  set layer [expr {$name eq "clk" || $index % 2 ? "M5" : "M3"}]
  set pin_width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list [track $layer $x] 0.05] -pin_size [list $pin_width 0.1]
  incr index
}

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db build/rnm_lane/2_floorplan.odb
