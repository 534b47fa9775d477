source flow/cluster/open.tcl
set cluster $::env(CLUSTER_DIR)
read_db $cluster/route/5_3_eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $cluster/route/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/func/rnm_cluster.sdc
set_propagated_clock [all_clocks]
source flow/cluster/slew.tcl

# threshold swap for slew
# A driver of a pin still over its slew limit after the routed repair takes the next faster threshold of the same
# cell, which has the same outline and pins, so the wires stay as routed. The limit is the SDC's 250 ps or the
# Liberty's, and setup and hold are timed again after the swap.
set swapped 0
for {set pass 0} {$pass < 2} {incr pass} {
  set drivers [slew_drivers]
  puts "swap: pass $pass, [llength $drivers] drivers"
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
    if {$faster ne $master && [llength [get_lib_cells -quiet */$faster]]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
      incr swapped
    }
  }
}
puts "swap: $swapped drivers to a faster threshold, [llength [slew_violators]] pins left over their limit"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $cluster/route/5_4_swap.odb
