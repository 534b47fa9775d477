set ::env(LEVEL) rnm_cluster
source scripts/read_levels.tcl

# checks of each corner
# Setup is judged at SS and hold at SS and FF. Setup keeps the closure margin, since flat timing is the cluster's
# only reading of the paths across a lane's edge.
set setup_margin $::env(FLAT_SETUP_MARGIN_PS)
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]

# registers without a clock
# Each level passes sign-off's own test of its constraints alone. Flat, a lane register that lost an edge of its
# clock (behind a clock gate that passes only one edge in this mode, say) would drop out of the figures below
# without a word, so every register clock pin must see both edges.
worst_slack -max
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"
      || [sta::vertex_worst_arrival_path_rf $vertex fall max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail_now "flat $mode $corner: [llength $unclocked] register clock pins miss an edge of their clock, such as\
    [lrange $unclocked 0 2]"
}

# the cluster's own sign-off figures
set report $::env(CLUSTER_SIGNOFF)/report.json
if {![file readable $report]} {
  fail_now "$report is missing, so there is no sign-off figure to compare"
}
set channel [open $report]
set figures [read $channel]
close $channel

set problems {}
foreach {check side} $checks {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst > 1e20} {
    fail_now "flat $mode $corner $check: no path is timed"
  }
  set failing 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
                 -slack_max 0] {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  puts [format "info  flat %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $mode $corner $check $worst \
    $total $failing]

  # worst paths
  set reports $::env(FLAT_DIR)/flat_${mode}_${corner}_$check.rpt
  with_output_to_variable ends {
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end
  }
  puts [string trim $ends]
  report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded
  puts "info  the worst 100 paths are in $reports"

  set figure ${check}_slack_${mode}_${corner}_ns
  if {[regexp "\"$figure\": (\[-0-9.eE+\]+)" $figures -> own]} {
    set own [expr {$own * 1000.0}]
    puts [format "info  flat %s %s %s: WNS %.1f ps against %.1f ps in the cluster's own run, difference %+.1f ps" \
      $mode $corner $check $worst $own [expr {$worst - $own}]]
  } else {
    lappend problems "$check: $report gives no $figure"
  }

  # latch endpoints
  # A latch that borrows reads a slack of exactly zero, and what it borrows is charged to the paths that start at
  # it, which are judged with the rest. So latch data pins are held to zero and the other endpoints to the floor.
  set floor [expr {$check eq "setup" ? $setup_margin : 0.0}]
  set latches 0
  set missed {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
                 -slack_max $floor] {
    set limit $floor
    if {[$end is_latch_check]} {
      incr latches
      set limit 0.0
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < $limit} {
      lappend missed [format "%s at %.1f ps" [get_full_name [$end pin]] $slack]
    }
  }
  if {[llength $missed]} {
    lappend problems [format "%s: %d endpoints under their floor (%s), WNS %.1f ps, TNS %.1f ps" $check \
      [llength $missed] [join [lrange $missed 0 4] ", "] $worst $total]
  } else {
    puts [format "pass  flat %s %s %s: WNS %.1f ps, at least %.1f ps at %d latch and %.1f ps at other endpoints" \
      $mode $corner $check $worst 0.0 $latches $floor]
  }
}

foreach problem $problems {
  puts "FAIL  flat $mode $corner $problem"
}
if {[llength $problems]} {
  exit 1
}
