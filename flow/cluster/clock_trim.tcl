source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/cts/4_2_timing.odb
source flow/cluster/route_setup.tcl
global_route -congestion_iterations 30

# clock trim
# The clock stage sized its balance buffers on placement estimates, and on the global routes the leaves that took
# most of them come out latest. A leaf more than 12 ps after the lanes' latest mean flop arrival loses the balance
# buffer that drives it. These edits leave the resizer's parasitics inconsistent (EST-0104), so the routes are made
# again in a session of their own.
source flow/cluster/clock_report.tcl
source flow/cluster/clock_leaves.tcl
lassign [lane_insertion] lane_min lane_max
set block [ord::get_db_block]
estimate_parasitics -global_routing
set lanes {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rnm_lane"] -filter "name == clk"] {
  lappend lanes [expr {[get_property $pin arrival_max_rise] + ($lane_min + $lane_max) / 2.0}]
}
set target [tcl::mathfunc::max {*}$lanes]
set late {}
dict for {name arrival} [leaf_arrivals] {
  set output [[$block findNet $name] getFirstOutput]
  if {$arrival > $target + 12.0 && $output ne "NULL" && [string match clock_balance_* [[$output getInst] getName]]} {
    lappend late $name
  }
}
puts [format "clock trim: target %.1f ps, %d balance buffers removed" $target [llength $late]]
foreach name $late {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

write_db $cluster/route/5_0_trim.odb
