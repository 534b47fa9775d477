source scripts/read_levels.tcl
set table $::env(BOUNDARY_TABLE)
set lanes [lmap copy [get_cells -filter "ref_name == rnm_lane" *] {get_full_name $copy}]

proc lane_of {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::lanes ? $first : ""}
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# worst paths across a lane's edge, flat
# Each path is named by its endpoint and by the cluster pin next to the lane on it, which both sessions share: the
# first load outside the lane for a path out of it, the last driver outside for a path into it.
if {!$model} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from_lane [lane_of $start]
    set to_lane [lane_of $end]
    if {$from_lane eq $to_lane} {
      continue
    }
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    if {$from_lane ne ""} {
      set outside [lsearch -inline -not -glob $pins $from_lane/*]
      set lane_pin $from_lane
    } else {
      set outside [lindex [lsearch -all -inline -not -glob $pins $to_lane/*] end]
      set lane_pin $to_lane
    }
    lappend rows [list [ps [$path slack]] $start $outside $end $lane_pin [ps [$path data_arrival_time]] \
      [ps [$path data_required_time]]]
    if {[llength $rows] == $::env(BOUNDARY_PATHS)} {
      break
    }
  }
  set channel [open $table w]
  puts $channel [join {flat_slack start cluster_pin end lane flat_arrival flat_required} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "info  [llength $rows] paths across a lane's edge written to $table"
  exit 0
}

# the same paths with the lanes' Liberty view
set channel [open $table]
set lines [split [string trim [read $channel]] \n]
close $channel
set header [lindex $lines 0]
if {[lindex [split $header \t] 0] ne "flat_slack" || [llength $lines] < 2} {
  fail_now "$table holds no flat paths"
}
set out [list [join [concat [split $header \t] {model_slack model_arrival model_required difference}] \t]]
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] flat_slack start outside end lane
  if {[lane_of $end] ne ""} {
    set paths [find_timing_paths -path_delay max -through [get_pins $outside] -to [get_pins -of_objects [get_cells $lane]] \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -through [get_pins $outside] -to [get_pins $end] -group_path_count 1 \
      -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    fail_now "no path through $outside to $end with the lanes' view"
  }
  set path [lindex $paths 0]
  set slack [ps [$path slack]]
  lappend out [join [list {*}[split $line \t] $slack [ps [$path data_arrival_time]] [ps [$path data_required_time]] \
    [format %+.1f [expr {$slack - $flat_slack}]]] \t]
}
set channel [open $table.compared w]
puts $channel [join $out \n]
close $channel
puts [join $out \n]

# agreement
set limit $::env(BOUNDARY_AGREE_PS)
set apart 0
set widest 0.0
foreach line [lrange $out 1 end] {
  set difference [lindex [split $line \t] end]
  set widest [expr {max($widest, abs($difference))}]
  if {abs($difference) > $limit} {
    incr apart
  }
}
if {$apart} {
  puts [format "FAIL  %d of %d paths across a lane's edge differ by more than %.1f ps between flat timing and the\
    lanes' view, up to %.1f ps" $apart [expr {[llength $out] - 1}] $limit $widest]
  exit 1
}
puts [format "pass  %d paths across a lane's edge agree within %.1f ps between flat timing and the lanes' view, at\
  most %.1f ps apart" [expr {[llength $out] - 1}] $limit $widest]
