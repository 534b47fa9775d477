set_thread_count $::env(THREADS)
source flow/lane/pdn.tcl
read_db build/rnm_lane/7_cts.odb
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# hot areas
# The power virus drives every multiplier slot and every accumulator each cycle, and the cells along the south edge
# (port buffers, the decoder's input registers and its clock gate) sit furthest from the first VSS strap. In these
# areas most of the drop lies in the M1 and M2 rails between a cell and its M5 strap, so each gets a second M5 pair
# halfway between the grid's pairs. A unit's area is its cells' extent (2 to 98 % in x and in y), found by name, with
# 2.7 um around it, and the band reaches 9 um from the core edge, over the first M6 strap of each net. The state file
# below the multipliers fans its read ports up into them on M5 and M6, and is left without added straps.
proc unit_area {block pattern} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] == 0} {
    error "no cells match $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] * 2 / 100}]
  set high [expr {[llength $xs] * 98 / 100}]
  set margin [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
  return [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
    [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
}
set areas [list [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 9 * $um}]]]
foreach pattern {{multiply\\\[*} {u_accumulator/*}} {
  lappend areas [unit_area $block $pattern]
}
foreach area $areas {
  puts "added straps over ([join [lmap value $area {expr {$value / double($um)}}] {, }]) um"
}

# grid with the added pairs
# The whole grid is laid again with the added pairs at full height, and the added pairs are then cut back to the two
# areas, with their vias and the via stacks' landing shapes. A strap of the new grid whose position the old grid lacks
# is an added one.
proc m5_straps {block} {
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          dict set found [list [$box xMin] [$box xMax]] 1
        }
      }
    }
  }
  return [dict keys $found]
}
set base [m5_straps $block]
pdngen -ripup
pdngen -reset
define_lane_grid $block
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {0.3 + 2.736}]
pdngen
set columns [lmap strap [m5_straps $block] {expr {$strap in $base ? [continue] : $strap}}]

proc inside {box areas} {
  foreach area $areas {
    lassign $area left bottom right top
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      return 1
    }
  }
  return 0
}
proc spans {box areas} {
  set spans {}
  foreach area $areas {
    lassign $area left bottom right top
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      lappend spans [list [expr {max([$box yMin], $bottom)}] [expr {min([$box yMax], $top)}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}
proc in_column {box columns} {
  foreach column $columns {
    lassign $column left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      return 1
    }
  }
  return 0
}

set kept 0
set cut 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![in_column $box $columns]} {
        continue
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        foreach span [spans $box $areas] {
          lassign $span y0 y1
          if {$y1 > $y0} {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 STRIPE
            incr kept
          }
        }
        odb::dbSBox_destroy $box
        incr cut
      } elseif {![inside $box $areas]} {
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
}
puts "added straps: [llength $columns] columns, $kept M5 pieces kept, $cut shapes cut"

write_db build/rnm_lane/7_straps.odb
