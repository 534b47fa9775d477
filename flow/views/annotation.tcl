source flow/views/libraries.tcl
set level $::env(VIEW_LEVEL)
set folder $::env(VIEW_DIR)/$level
set spef ${level}_$corner.spef

# netlist and parasitics of one corner
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
if {$level eq "rnm_cluster"} {
  read_liberty $::env(VIEW_DIR)/rnm_lane/rnm_lane_$corner.lib
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$spef

# drivers without parasitics
# An output pin that is left unconnected has no net, so no SPEF can annotate it. It is counted and named apart from
# the drivers of nets, every one of which must be annotated.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set listed {unannotated {} partial {}}
set unparsed {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {$section eq "partial" && [regexp {^  +\S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
if {[llength $unparsed] || [dict size $counts] != 2} {
  puts "FAIL  $spef: the annotation report was not understood: [lrange $unparsed 0 2]"
  exit 1
}
foreach section {unannotated partial} {
  if {[dict get $counts $section] != [llength [dict get $listed $section]]} {
    puts "FAIL  $spef: the annotation report counts [dict get $counts $section] $section drivers and lists\
      [llength [dict get $listed $section]]"
    exit 1
  }
}

set without_net {}
set bare {}
foreach name [dict get $listed unannotated] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend bare "$name (not found in the netlist)"
    continue
  }
  set net [expr {[$pin is_top_level_port] ? [get_nets -quiet $name] : [$pin net]}]
  if {$net in {"" NULL}} {
    lappend without_net $name
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  lappend bare "$name (net [get_full_name $net], $loads loads)"
}
set partial [dict get $listed partial]

set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output"]]
incr drivers [llength [all_inputs]]
puts "$level $corner: [llength [get_nets *]] nets, $drivers drivers, $spef leaves [llength $bare] driven nets\
  without parasitics and [llength $partial] partly annotated"
if {[llength $without_net]} {
  puts "info  [llength $without_net] output pins drive no net, so they carry no parasitics:\
    [join [lrange $without_net 0 4]][expr {[llength $without_net] > 5 ? " ..." : ""}]"
}
if {[llength $bare]} {
  puts "FAIL  $spef: [llength $bare] drivers without parasitics:\n  [join [lrange $bare 0 19] "\n  "]"
}
if {[llength $partial]} {
  puts "FAIL  $spef: [llength $partial] drivers partly annotated: [join [lrange $partial 0 9]]"
}
if {[llength $bare] || [llength $partial]} {
  exit 1
}
