# repair target
# Extraction at sign-off reads a routed slew a few ps apart from this session's, so data slew is repaired to 225 ps,
# 10% inside the SDC's 250 ps, rather than to the limit itself.
set_max_transition 225 [current_design]

# pins over their slew limit at any corner, and their drivers
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc stronger {master} {
  if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells */${base}x*$suffix] {
    set name [get_name $cell]
    if {[regexp {x1p|xp} $name] || ![regexp "^${base}x\[0-9\]+f?$suffix\$" $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

proc slew_drivers {} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] == 1} {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $drivers]
}
