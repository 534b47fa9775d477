set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ABSTRACT_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set out $::env(ABSTRACT_DIR)
set_thread_count $::env(THREADS)

# one corner a session
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_db $::env(LANE_ODB)

# lane constraints without a driver on the clock
# The clock port's driving cell would enter every arc of the model (about 25 ps), which the cluster's own tree
# already times, so the lane's SDC is read with its clocks left out of set_driving_cell.
rename set_driving_cell lane_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    lane_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $::env(LANE_SDC)
rename set_driving_cell {}
rename lane_set_driving_cell set_driving_cell

# scan arcs
# One set of views serves both modes, so scan_en and test_mode are left free: the model then holds the arcs of the
# scan path (scan_in to the first flop, the last flop to scan_out) beside the functional ones, and the cluster's
# shift mode times the links into and out of each lane. The cluster's own case analysis still selects the mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# parasitics and clock
source $platform/setRC.tcl
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}
set tree 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![[[$iterm getInst] getMaster] isSequential]} {
    set tree 1
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# clock slew at the pin
# The cluster's taps reach the lanes' clk pins with a slew of 40, 36 and 34 ps at SS, TT and FF (cluster route 8).
# With the ideal edge that the SDC leaves once the driving cell is dropped, the lane's first clock buffer came out
# 9 ps faster at SS than in flat timing, and the model's export arcs with it.
set_input_transition [dict get {slow 40 typical 36 fast 34} $corner] [get_ports clk]

write_timing_model -library_name rnm_lane_$corner $out/rnm_lane_$corner.lib

# abstract
# The obstruction covers the core area, which holds every shape of the lane on M1 to M6 (views-check compares them
# with the lane's layout), and leaves the 1.08 um margin up to the outline open.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rnm_lane.lef
}
