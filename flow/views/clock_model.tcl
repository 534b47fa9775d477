source flow/views/libraries.tcl
set views $::env(VIEW_DIR)
set model $views/rnm_cluster/rnm_cluster_$corner.lib
set tolerance 10.0

proc fail_now {detail} {
  puts "FAIL  $detail"
  exit 1
}

# with_output_to_variable runs its body outside the caller's scope and drops any error, so reports are taken here.
proc report_text {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail_now "$command: $message"
  }
  return $text
}

# clock tree paths of the cluster's model
# Every value of the view is a scalar in ps. Any other form of the arcs fails rather than being read wrongly.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  fail_now "$model does not give its times in ps"
}
set paths {}
set pin ""
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    set kind ""
    unset -nocomplain pending
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    set kind [expr {$type in {min_clock_tree_path max_clock_tree_path} ? [lindex [split $type _] 0] : ""}]
  } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge table]} {
    if {$table ne "scalar"} {
      fail_now "$model gives $pin a ${kind}_clock_tree_path table $table, not a scalar"
    }
    set pending $edge
  } elseif {$kind ne "" && [info exists pending] && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
    dict set paths $pin $kind $pending $value
    unset pending
  }
}
if {![dict size $paths]} {
  fail_now "$model gives no pin a clock tree path"
}
dict for {port figures} $paths {
  foreach kind {min max} {
    foreach edge {rise fall} {
      if {![dict exists $figures $kind $edge]} {
        fail_now "$model gives $port no ${kind}_clock_tree_path cell_$edge"
      }
    }
  }
}
puts "$model: clock tree paths on [dict keys $paths]"

# flat netlist
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $views/rnm_lane/rnm_lane.v
read_verilog $views/rnm_cluster/rnm_cluster.v
if {![link_design rnm_cluster]} {
  fail_now "rnm_cluster does not link with rnm_lane under it"
}
set lanes [get_cells -filter "ref_name == rnm_lane" *]
if {[llength $lanes] != 8} {
  fail_now "rnm_cluster holds [llength $lanes] lanes, expected 8"
}

# parasitics
# The cluster's file goes first, so that a lane's file joins each net that crosses the lane's edge. A lane's names
# hold bare slashes, which match beneath a lane instance under the divider / (sign-off's files with | did not), so
# another divider fails here.
set lane_spef $views/rnm_lane/rnm_lane_$corner.spef
set channel [open $lane_spef]
set header [read $channel 2000]
close $channel
if {![regexp -lineanchor {^\*DIVIDER\s+(\S)} $header -> divider] || $divider ne "/"} {
  fail_now "$lane_spef does not give the divider /"
}
read_spef $views/rnm_cluster/rnm_cluster_$corner.spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# Only nets that drive no load may go without parasitics.
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  fail_now "the annotation report was not understood"
}
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend loaded $name
    continue
  }
  set net [expr {[$driver is_top_level_port] ? [get_nets -quiet $name] : [$driver net]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial} {
  fail_now "flat $corner: [llength $loaded] loaded nets without parasitics [join [lrange $loaded 0 4]],\
    $partial partly annotated"
}
puts "flat $corner: [llength [get_cells -hierarchical *]] instances, $unannotated drivers without parasitics, none\
  of them loaded"

# clocks as the model was written
read_sdc $views/rnm_cluster/rnm_cluster_func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "flat $corner: rnm_cluster_func.sdc, propagated clocks, source latency 0, no derate,\
  [llength [sta::all_registers -clock_pins]] register and memory clock pins"

# earliest and latest arrival at the clock sinks
set failures 0
dict for {port figures} $paths {
  set clock ""
  foreach candidate [all_clocks] {
    if {$port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    fail_now "rnm_cluster_func.sdc defines no clock on $port"
  }
  set name [get_name $clock]
  set report [report_text {report_clock_latency -clocks $clock -digits 1}]
  set sections {}
  set sinks {}
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> reported] && $reported eq $name} {
      continue
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge]} {
      set sinks {}
    } elseif {[regexp {^\s+min\s+max$} $line] || [regexp {^-+$} $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) source latency$} $line -> early late]} {
      if {$early != 0 || $late != 0} {
        fail_now "$name: source latency $early/$late ps, expected 0"
      }
    } elseif {[regexp {^\s+-?[0-9.]+\s+network latency (\S+)$} $line -> sink]} {
      lappend sinks $sink
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] && [llength $sinks] == 2} {
      lappend sections [list $sink_edge $early $late {*}$sinks]
    } elseif {[regexp {^\s+-?[0-9.]+ skew$} $line]} {
      continue
    } else {
      fail_now "report_clock_latency of $name gave a line that was not understood: $line"
    }
  }

  # Sinks that see the opposite edge of the port, if any, join the edge that they see.
  set flat {}
  foreach section $sections {
    lassign $section edge early late first last
    if {[dict exists $flat $edge]} {
      lassign [dict get $flat $edge] early_seen late_seen first_seen last_seen
      if {$early_seen <= $early} {
        set early $early_seen
        set first $first_seen
      }
      if {$late_seen >= $late} {
        set late $late_seen
        set last $last_seen
      }
    }
    dict set flat $edge [list $early $late $first $last]
  }

  foreach edge {rise fall} {
    if {![dict exists $flat $edge]} {
      fail_now "report_clock_latency gives $name no $edge arrival at its sinks"
    }
    lassign [dict get $flat $edge] early late first last
    set min_path [dict get $figures min $edge]
    set max_path [dict get $figures max $edge]
    puts [format "info  %s %s %s: flat arrival %.1f to %.1f ps (%s, %s), model min %.1f max %.1f ps" \
      $port $corner $edge $early $late $first $last $min_path $max_path]
    set problems {}
    if {$min_path > $max_path} {
      lappend problems [format "min_clock_tree_path %.1f ps exceeds max_clock_tree_path %.1f ps" $min_path $max_path]
    }
    if {abs($min_path - $early) > $tolerance} {
      lappend problems [format "min_clock_tree_path %.1f ps is %+.1f ps from the flat earliest arrival %.1f ps" \
        $min_path [expr {$min_path - $early}] $early]
    }
    if {abs($max_path - $late) > $tolerance} {
      lappend problems [format "max_clock_tree_path %.1f ps is %+.1f ps from the flat latest arrival %.1f ps" \
        $max_path [expr {$max_path - $late}] $late]
    }
    foreach problem $problems {
      puts "FAIL  $port $corner $edge: $problem"
    }
    if {[llength $problems]} {
      incr failures
    } else {
      puts "pass  $port $corner $edge: model within $tolerance ps of the flat arrivals"
    }
  }
}
if {$failures} {
  exit 1
}
