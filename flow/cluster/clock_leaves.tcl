# mean clock arrival of the registers and memories on each leaf net
proc leaf_arrivals {} {
  set sums {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DLL|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    dict lappend sums [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
  }
  dict map {net values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}
