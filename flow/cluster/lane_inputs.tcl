# setup of the lanes' inputs at their own slew
# The lanes' views give each input one setup value, taken at the sharp edge of the lane's driving cell and without
# the 5% derate on the lane's own cells. Most lane inputs start on a hold buffer whose delay grows with its input
# slew (HB4xp67 at SS: 104 ps at a 5 ps edge, 157 ps at 160 ps), so flat timing of cluster route 12 read the cfg_wdata
# paths into lane 3 64 ps worse than the view (-46.9 ps against +17.5 ps). A second slow view, taken with a slow edge
# at every input, gives the value at that edge, and each input's setup value at SS is set on the line between the
# two views at the slew that the pin sees, plus the derate: 5% of a hold buffer and a register 210 ps down the lane's
# tree is about 20 ps.
set lane_input_derate_ps 20

proc view_setup {file} {
  set channel [open $file]
  set values {}
  set pin ""
  set type ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (setup_rising|setup_falling);} $line -> type]} {
    } elseif {[regexp {timing_type :} $line]} {
      set type ""
    } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
    } elseif {$type ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set values [list $pin $type $edge] $value
    }
  }
  close $channel
  return $values
}

proc annotate_lane_inputs {} {
  set sharp [view_setup $::env(LANE_VIEWS)/rnm_lane_slow.lib]
  set slow [view_setup $::env(LANE_EDGE_LIB)]
  if {![dict size $sharp] || [dict size $sharp] != [dict size $slow]} {
    error "lane views give [dict size $sharp] and [dict size $slow] setup values"
  }
  set count 0
  set largest 0.0
  foreach inst [get_cells -filter "ref_name == rnm_lane"] {
    set clock [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      foreach type {setup_rising setup_falling} {
        foreach edge {rise fall} {
          set key [list $name $type $edge]
          if {![dict exists $sharp $key]} {
            continue
          }
          set slew [get_property $pin slew_max_$edge]
          if {![string is double -strict $slew] || $slew < 0} {
            continue
          }
          set low [dict get $sharp $key]
          set value [expr {$low + ([dict get $slow $key] - $low) * $slew / $::env(LANE_EDGE_PS) \
                           + $::lane_input_derate_ps}]
          set_assigned_check -setup -$edge -corner slow -clock [expr {$type eq "setup_rising" ? "rise" : "fall"}] \
            -from $clock -to $pin $value
          set largest [expr {max($largest, $value - $low)}]
          incr count
        }
      }
    }
  }
  puts [format "eco: %d lane input setup values set at their slew, up to %.1f ps above the view" $count $largest]
}
