# room beside the trunk
# The router can set a least-width wire one track from the edge of a wide trunk wire, inside the spacing that the
# layer's spacing table asks beside a wire this wide, and report it clean: sign-off found one such pair on M6 in
# cluster routes 4, 5 and 12. Each trunk wire on M6 and M7 has a band along each side, from the least spacing to the
# table's, and a net with a wire in a band is routed again with that track blocked along the whole trunk. The
# blockage is one least-width track at the least spacing from the trunk, so a wire on the next track keeps its
# place. Blocked only within 2 um of the old wire, net18613 came back 2 um along the same track (cluster route 12).
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        lappend rects [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

proc overlaps {a b} {
  lassign $a left bottom right top
  lassign $b other_left other_bottom other_right other_top
  expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}
}

# Each trunk wire on M6 and M7 as {layer left bottom right top least width wide}: the layer's least spacing and
# width, and the table's spacing beside this wire, for wires that the table spaces wider than the least.
proc trunk_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach rect [wire_rects $net] {
      lassign $rect name left bottom right top
      if {$name ni {M6 M7}} {
        continue
      }
      set layer [[ord::get_db_tech] findLayer $name]
      set least [$layer getSpacing]
      set wide [$layer getSpacing [expr {min($right - $left, $top - $bottom)}] 0]
      if {$wide > $least} {
        lappend wires [list {*}$rect $least [$layer getWidth] $wide [$layer getDirection]]
      }
    }
  }
  return $wires
}

proc trunk_bands {} {
  set bands {}
  foreach wire [trunk_wires] {
    lassign $wire name left bottom right top least narrow wide direction
    if {$direction eq "HORIZONTAL"} {
      lappend bands [list $name $left [expr {$top + $least}] $right [expr {$top + $wide}]] \
        [list $name $left [expr {$bottom - $wide}] $right [expr {$bottom - $least}]]
    } else {
      lappend bands [list $name [expr {$right + $least}] $bottom [expr {$right + $wide}] $top] \
        [list $name [expr {$left - $wide}] $bottom [expr {$left - $least}] $top]
    }
  }
  return $bands
}

# The blocked tracks stop short of the wire's ends by the table's spacing, clear of the trunk's own vias and bends.
proc trunk_strips {} {
  set strips {}
  foreach wire [trunk_wires] {
    lassign $wire name left bottom right top least narrow wide direction
    if {$direction eq "HORIZONTAL" && $right - $left > 2 * $wide} {
      lappend strips [list $name [expr {$left + $wide}] [expr {$top + $least}] [expr {$right - $wide}] \
                        [expr {$top + $least + $narrow}]] \
        [list $name [expr {$left + $wide}] [expr {$bottom - $least - $narrow}] [expr {$right - $wide}] \
           [expr {$bottom - $least}]]
    } elseif {$direction ne "HORIZONTAL" && $top - $bottom > 2 * $wide} {
      lappend strips [list $name [expr {$right + $least}] [expr {$bottom + $wide}] [expr {$right + $least + $narrow}] \
                        [expr {$top - $wide}]] \
        [list $name [expr {$left - $least - $narrow}] [expr {$bottom + $wide}] [expr {$left - $least}] \
           [expr {$top - $wide}]]
    }
  }
  return $strips
}

proc crowded_nets {bands} {
  set crowded {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} {
      continue
    }
    foreach rect [wire_rects $net] {
      foreach band $bands {
        if {[lindex $rect 0] eq [lindex $band 0] && [overlaps [lrange $rect 1 4] [lrange $band 1 4]]} {
          lappend crowded [$net getName]
        }
      }
    }
  }
  return [lsort -unique $crowded]
}
