source scripts/judge.tcl

proc fail_now {detail} {
  puts "FAIL  $detail"
  exit 1
}

# inputs
foreach name {CLUSTER_ODB CLUSTER_CONFIG LANE_SIGNOFF_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail_now "$name does not name a readable file"
  }
}
foreach name {CHECK_PARTS CLUSTER_SIGNAL_LAYER_MAX CLUSTER_POWER_LAYERS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_now "$name is not set"
  }
}
set parts $::env(CHECK_PARTS)
foreach part $parts {
  if {$part ni {floorplan chains routed}} {
    fail_now "CHECK_PARTS names '$part', not one of floorplan, chains and routed"
  }
}

# flow settings
# geometry.tcl reads its settings from the environment, as the flow's stages do. Only plain values are taken.
set settings {}
set config [open $::env(CLUSTER_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*([^\s$]+)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER LANE_CHANNEL_MIN EDGE_CHANNEL SOUTH_CHANNEL
             NORTH_STRIP SPINE_MARGIN MACRO_HALO M7_STRAP_PITCH} {
  if {![dict exists $settings $key]} {
    fail_now "$::env(CLUSTER_CONFIG) sets no $key"
  }
  set ::env($key) [dict get $settings $key]
}

# database
if {[catch {read_db $::env(CLUSTER_ODB)} message]} {
  fail_now "$::env(CLUSTER_ODB) can't be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "rnm_cluster"} {
  fail_now "$::env(CLUSTER_ODB) holds no rnm_cluster"
}
set tech [ord::get_db_tech]
set um [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::um)}
}

proc microns {value} {
  format %.3f [expr {$value / double($::um)}]
}

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  set more [expr {[llength $items] > 3 ? ", ..." : ""}]
  return " ([join [lrange $items 0 2] {, }]$more)"
}

proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    fail_now "$name is no routing layer"
  }
  $layer getRoutingLevel
}

# flow geometry
# geometry.tcl takes the standard-cell site from the flow's open script, which reads every library. The check
# reads none, so the site is that of the rows.
proc core_site {} {
  set rows [[ord::get_db_block] getRows]
  if {![llength $rows]} {
    error "the database has no rows"
  }
  [lindex $rows 0] getSite
}

if {[catch {source flow/cluster/geometry.tcl} message]} {
  fail_now "flow/cluster/geometry.tcl: $message"
}

# lanes and memories by index
set lanes {}
set memories {}
set loose_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose_macros "[$inst getName] ([$inst getPlacementStatus])"
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    continue
  }
  if {$master eq $lane_master} {
    dict set lanes $index $inst
  } elseif {$master eq $memory_master} {
    dict set memories $index $inst
  }
}
set indices {0 1 2 3 4 5 6 7}
if {[lsort -integer [dict keys $lanes]] ne $indices || [lsort -integer [dict keys $memories]] ne $indices} {
  fail_now "expected lanes and memories 0 to 7, found lanes [dict keys $lanes] and memories [dict keys $memories]"
}
judge [expr {[llength $loose_macros] == 0}] "macros" \
  "8 lanes and 8 memories, [llength $loose_macros] not fixed[examples $loose_macros]"

# keep-outs of the memories
set halo [dbu $::env(MACRO_HALO)]
set keepouts {}
foreach index $indices {
  set box [[dict get $memories $index] getBBox]
  dict set keepouts $index [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc keepout_entries {keepouts objects} {
  set low [tcl::mathfunc::min {*}[lmap box [dict values $keepouts] {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box [dict values $keepouts] {lindex $box 3}]]
  set entries {}
  foreach object $objects {
    lassign $object name x0 y0 x1 y1
    if {$y1 <= $low || $y0 >= $high} {
      continue
    }
    dict for {index box} $keepouts {
      lassign $box a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
        dict lappend entries $index $name
      }
    }
  }
  return $entries
}

if {"floorplan" in $parts} {
  puts "info  lane pitch [format %.3f $lane_pitch] um, M7 strap pitch [format %.3f $strap_pitch] um,\
    grid unit [format %.3f $grid_unit] um, memory keep-out $::env(MACRO_HALO) um"

  # outline
  set die [$block getDieArea]
  judge [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [dbu $die_width]
               && [$die yMax] == [dbu $die_height]}] outline \
    "[microns [$die dx]] x [microns [$die dy]] um, flow geometry [format %.3f $die_width] x [format %.3f $die_height]"

  # lane sites
  # The north row is lanes 0 to 3 and the south row lanes 4 to 7, each west to east. The north row stands R0 and
  # the south row MX, so every lane's pin edge faces the spine.
  set row_orientation {north R0 south MX}
  set core_y [[$block getCoreArea] yMin]
  foreach index $indices {
    set inst [dict get $lanes $index]
    set row [expr {$index < 4 ? "north" : "south"}]
    set x [column_x [expr {$index % 4}]]
    set y [expr {$row eq "north" ? $north_row_y : $south_row_y}]
    set orientation [dict get $row_orientation $row]
    set box [$inst getBBox]
    set placed "[$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
    set planned "$orientation at [format %.3f $x] [format %.3f $y]"
    judge [expr {"[$inst getOrient] [$box xMin] [$box yMin]" eq "$orientation [dbu $x] [dbu $y]"}] \
      "[$inst getName] site" "$placed, planned $planned"
    judge [expr {[$box xMin] % [dbu $grid_unit] == 0 && ([$box yMin] - $core_y) % [dbu $row_height] == 0}] \
      "[$inst getName] grid" [format "x %.3f grid units of %.3f um, y %.3f rows of %.3f um above the core" \
      [expr {[$box xMin] / double([dbu $grid_unit])}] $grid_unit \
      [expr {([$box yMin] - $core_y) / double([dbu $row_height])}] $row_height]

    set edge [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
    set pins 0
    set away {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      set pin_box [$iterm getBBox]
      if {($row eq "north" && [$pin_box yMin] != $edge) || ($row eq "south" && [$pin_box yMax] != $edge)} {
        lappend away [[$iterm getMTerm] getName]
      }
    }
    judge [expr {$pins > 0 && [llength $away] == 0}] "[$inst getName] pin edge" \
      "$pins signal pins, [llength $away] off the edge facing the spine[examples $away]"
  }

  # feed points of the lane
  # The lane is signed off with its supply fed where the cluster's M7 straps cross its M6 straps, at the points that
  # its sign-off configuration lists in lane coordinates. Every lane must meet a strap of the right net over each of
  # those columns, and no other, and hold a via at each point.
  set sources {}
  set source_net ""
  set source_file [open $::env(LANE_SIGNOFF_CONFIG)]
  set line_number 0
  foreach line [split [read $source_file] "\n"] {
    incr line_number
    if {[regexp {^sources\.(\w+)\s*=\s*\[\s*$} $line -> source_net]} {
      continue
    }
    if {$source_net eq ""} {
      continue
    }
    if {[regexp {^\]\s*$} $line]} {
      set source_net ""
      continue
    }
    set points [regexp -all -inline {\["(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]} $line]
    if {![llength $points] || [regsub -all {\["\w+",\s*-?[0-9.]+,\s*-?[0-9.]+\]|[\s,]} $line ""] ne ""} {
      fail_now "$::env(LANE_SIGNOFF_CONFIG) line $line_number can't be read: $line"
    }
    foreach {all layer x y} $points {
      dict lappend sources $source_net [list $layer [dbu $x] [dbu $y]]
    }
  }
  close $source_file
  if {[lsort [dict keys $sources]] ne {VDD VSS}} {
    fail_now "$::env(LANE_SIGNOFF_CONFIG) gives feed points for [dict keys $sources], not VDD and VSS"
  }
  set pin_layers [lsort -unique [lmap point [concat {*}[dict values $sources]] {lindex $point 0}]]
  if {[llength $pin_layers] != 1} {
    fail_now "the lane's feed points lie on [llength $pin_layers] layers ($pin_layers)"
  }
  set pin_layer [$tech findLayer $pin_layers]
  set strap_layer [$tech findRoutingLayer [expr {[level_of $pin_layers] + 1}]]
  set columns {}
  dict for {net points} $sources {
    foreach point $points {
      dict set columns "$net [lindex $point 1]" 1
    }
  }

  # straps and vias of the cluster grid
  set straps {}
  set vias {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[$via getBottomLayer] eq $pin_layer && [$via getTopLayer] eq $strap_layer} {
            dict set vias "$net [$box getViaXY]" 1
          }
        } elseif {[$box getTechLayer] eq $strap_layer} {
          lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # supply pin span of the lane
  set pin_low ""
  set pin_high ""
  foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $pin_layer} {
          set pin_low [expr {$pin_low eq "" ? [$box xMin] : min($pin_low, [$box xMin])}]
          set pin_high [expr {$pin_high eq "" ? [$box xMax] : max($pin_high, [$box xMax])}]
        }
      }
    }
  }
  if {$pin_low eq ""} {
    fail_now "the lane has no supply pins on [$pin_layer getName]"
  }
  proc column_names {keys} {
    lmap key $keys {lassign $key net x; list $net at [microns $x]}
  }

  # Lane coordinates count from the master's origin, and MX keeps x.
  foreach index $indices {
    set inst [dict get $lanes $index]
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      judge 0 "[$inst getName] feed points" "orientation [$inst getOrient] is not checked"
      continue
    }
    set found {}
    foreach strap $straps {
      lassign $strap net x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      set local [expr {$mirrored ? [$box xMax] - $centre : $centre - [$box xMin]}]
      if {$y1 > [$box yMin] && $y0 < [$box yMax] && $local >= $pin_low && $local <= $pin_high} {
        dict set found "$net $local" 1
      }
    }
    set missing [lmap key [dict keys $columns] {if {[dict exists $found $key]} continue; set key}]
    set extra [lmap key [dict keys $found] {if {[dict exists $columns $key]} continue; set key}]
    set points 0
    set unfed {}
    dict for {net list} $sources {
      foreach point $list {
        lassign $point layer x y
        set die_x [expr {$mirrored ? [$box xMax] - $x : [$box xMin] + $x}]
        set die_y [expr {[$inst getOrient] in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
        incr points
        if {![dict exists $vias "$net $die_x $die_y"]} {
          lappend unfed "$net at [microns $x] [microns $y]"
        }
      }
    }
    judge [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $unfed] == 0}] \
      "[$inst getName] feed points" "[dict size $found] [$strap_layer getName] straps for\
      [dict size $columns] feed columns, [llength $missing] missing[examples [column_names $missing]],\
      [llength $extra] off them[examples [column_names $extra]], [expr {$points - [llength $unfed]}] of $points\
      points with a via[examples $unfed]"
  }

  # program memories
  # Memory i stands in the spine at an end of column i mod 4, with its read data toward lane i.
  foreach index $indices {
    set inst [dict get $memories $index]
    set box [$inst getBBox]
    set x [column_x [expr {$index % 4}]]
    set inside [expr {[$box xMin] >= [dbu $x] && [$box xMax] <= [dbu [expr {$x + $lane_width}]]
                      && [$box yMin] >= [dbu $spine_y] && [$box yMax] <= [dbu $north_row_y]}]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[string match {rd_out*} [[$iterm getMTerm] getName]]} {
        set pin_box [$iterm getBBox]
        incr sum [expr {[$pin_box yMin] + [$pin_box yMax]}]
        incr count
      }
    }
    set read_end [expr {$count && $sum > $count * ([$box yMin] + [$box yMax]) ? "north" : "south"}]
    set lane_side [expr {$index < 4 ? "north" : "south"}]
    judge [expr {$inside && $count > 0 && $read_end eq $lane_side}] "[$inst getName] site" \
      "[$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]], [expr {$inside ? "inside" : "outside"}]\
      column [expr {$index % 4}] of the spine, rd_out at its $read_end end, lane $index to the $lane_side"
  }

  # memory keep-outs
  # The rows were cut around each keep-out when the taps went in, and only rows, macros and fixed cells are held to
  # it here, since global placement leaves cells off the rows until legalization. Each memory also stands
  # SPINE_MARGIN off the lane rows.
  set objects {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend objects [list "row [$row getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend objects [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set entries [keepout_entries $keepouts $objects]
  set margin [dbu $::env(SPINE_MARGIN)]
  foreach index $indices {
    set inst [dict get $memories $index]
    set box [$inst getBBox]
    set south_gap [expr {[$box yMin] - [dbu $spine_y]}]
    set north_gap [expr {[dbu $north_row_y] - [$box yMax]}]
    set entered [expr {[dict exists $entries $index] ? [dict get $entries $index] : {}}]
    set entered [lsearch -all -inline -not -exact $entered [$inst getName]]
    judge [expr {[llength $entered] == 0 && min($south_gap, $north_gap) >= $margin}] "[$inst getName] keep-out" \
      "[llength $entered] rows, macros and fixed cells within $::env(MACRO_HALO) um[examples $entered],\
      [microns $south_gap] and [microns $north_gap] um to the lane rows, at least $::env(SPINE_MARGIN)"
  }

  # pin sides
  # Each group of ports has its edge and its span along it. Bits 8i to 8i + 7 of the Boolean buses belong to lane i
  # and stand above its column.
  set pin_groups {
    {ahb_* hclk hresetn rst_n step_start step_done} west spine
    {clk} west south_channel
    {bool_in* bool_out*} north lane_column
    {scan_en test_mode scan_in* scan_out*} south west_half
  }
  set die [$block getDieArea]
  set placed {}
  set misplaced {}
  set strays {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set group ""
    foreach {patterns edge span} $pin_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group [list $edge $span]
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      lappend strays $name
      continue
    }
    lassign $group edge span
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    set ok [llength $boxes]
    foreach box $boxes {
      switch $edge {
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      }
      switch $span {
        spine { set within [expr {[$box yMin] >= [dbu $spine_y] && [$box yMax] <= [dbu $north_row_y]}] }
        south_channel { set within [expr {[$box yMax] <= [dbu $south_row_y]}] }
        west_half { set within [expr {2 * [$box xMax] <= [$die xMax]}] }
        lane_column {
          regexp {\[(\d+)\]} $name -> bit
          set x [column_x [expr {$bit / 8 % 4}]]
          set within [expr {[$box xMin] >= [dbu $x] && [$box xMax] <= [dbu [expr {$x + $lane_width}]]}]
        }
      }
      set ok [expr {$ok && $on_edge && $within}]
    }
    dict lappend placed "$edge $span" $name
    if {!$ok} {
      dict lappend misplaced "$edge $span" $name
    }
  }
  judge [expr {[llength $strays] == 0}] "pin plan" "[llength $strays] signal ports without a side[examples $strays]"
  foreach {patterns edge span} $pin_groups {
    set names [expr {[dict exists $placed "$edge $span"] ? [dict get $placed "$edge $span"] : {}}]
    set wrong [expr {[dict exists $misplaced "$edge $span"] ? [dict get $misplaced "$edge $span"] : {}}]
    judge [expr {[llength $names] > 0 && [llength $wrong] == 0}] "$edge pins, [string map {_ " "} $span]" \
      "[llength $names] ports, [llength $wrong] off the edge or span[examples $wrong]"
  }

  # routing layers
  set ceiling [level_of $::env(CLUSTER_SIGNAL_LAYER_MAX)]
  judge [expr {[level_of $::env(MAX_ROUTING_LAYER)] <= $ceiling
               && [level_of $::env(MIN_CLK_ROUTING_LAYER)] <= [level_of $::env(MAX_ROUTING_LAYER)]}] \
    "routing layer settings" "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), clock from\
    $::env(MIN_CLK_ROUTING_LAYER), limit $::env(CLUSTER_SIGNAL_LAYER_MAX)"

  # Power layers hold straps of both supply nets and nothing else, and the supply pins stand on them.
  foreach name $::env(CLUSTER_POWER_LAYERS) {
    if {[level_of $name] <= $ceiling} {
      fail_now "power layer $name is not above $::env(CLUSTER_SIGNAL_LAYER_MAX)"
    }
    set holders {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $name} {
            dict set holders [$net getName] [$net getSigType]
          }
        }
      }
    }
    set others [dict keys [dict filter $holders script {net type} {expr {$type ni {POWER GROUND}}}]]
    judge [expr {[dict exists $holders VDD] && [dict exists $holders VSS] && [llength $others] == 0}] \
      "$name special wiring" "nets [lsort [dict keys $holders]]"
  }
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set off_power [lmap name [dict keys $supply_layers] {if {$name in $::env(CLUSTER_POWER_LAYERS)} continue; set name}]
  judge [expr {[dict size $supply_layers] > 0 && [llength $off_power] == 0}] "supply pins" \
    "on [dict keys $supply_layers], power layers $::env(CLUSTER_POWER_LAYERS)"
}

if {"chains" in $parts} {
  source flow/cluster/chains.tcl

  # scan loads of a net
  # Buffers and inverters are followed. A scan load is the SI pin of a scan flop, the D pin of a latch, a lane's
  # scan input or a scan output port.
  proc scan_loads {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
      set front [lassign $front net]
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list port [$bterm getName] {}]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst {}]
        } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
          lappend found [list latch $inst {}]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list lane $inst $index]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend front $output
          }
        }
      }
    }
    return $found
  }

  # The chain is returned as a list of kind, instance and lane chain, scan_in to scan_out.
  proc trace_chain {block k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set elements {}
    set seen {}
    while 1 {
      if {$net eq "NULL"} {
        error "open after [llength $elements] elements"
      }
      set found [scan_loads $net]
      if {[llength $found] != 1} {
        set last [expr {[llength $elements] ? [[lindex $elements end 1] getName] : "scan_in\[$k\]"}]
        error "[llength $found] scan loads after $last"
      }
      lassign [lindex $found 0] kind inst index
      if {$kind eq "port"} {
        if {$inst ne "scan_out\[$k\]"} {
          error "ends on $inst"
        }
        return $elements
      }
      if {[dict exists $seen $inst]} {
        error "loop at [$inst getName]"
      }
      dict set seen $inst 1
      lappend elements [list $kind $inst $index]
      switch $kind {
        flop { set net [[$inst findITerm QN] getNet] }
        latch { set net [[$inst findITerm Q] getNet] }
        lane { set net [[$inst findITerm "scan_out\[$index\]"] getNet] }
      }
    }
  }

  # scan flops of the top by clock
  set flops {}
  set plain {}
  set latches 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[regexp {^D[HL]L} [$master getName]]} {
      incr latches
    } elseif {[string match SDFH* [$master getName]]} {
      dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
    } else {
      lappend plain [$inst getName]
    }
  }
  set clk_flops [expr {[dict exists $flops clk] ? [llength [dict get $flops clk]] : 0}]
  set hclk_flops [expr {[dict exists $flops hclk] ? [llength [dict get $flops hclk]] : 0}]
  set strange [dict keys [dict remove $flops clk hclk]]
  judge [expr {[llength $plain] == 0 && [llength $strange] == 0 && $clk_flops > 0 && $hclk_flops > 0}] "scan flops" \
    "$clk_flops on clk, $hclk_flops on hclk, [llength $plain] not scan[examples $plain],\
    [llength $strange] other clock roots[examples $strange]"

  # scan enable
  set loose {}
  foreach inst [concat {*}[dict values $flops] [dict values $lanes]] {
    set net [[$inst findITerm [expr {[[$inst getMaster] isBlock] ? "scan_en" : "SE"}]] getNet]
    set depth 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $depth < 100} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr depth
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  }
  judge [expr {[llength $loose] == 0}] "scan enable" "[llength $loose] scan flops and lanes not fed from\
    scan_en[examples $loose]"

  # chains
  # Chains 0 to 7 run on clk through chain k of every lane and a segment of the top. A lockup latch, open while clk
  # is low, stands wherever the chain passes from one clock tree to another (the top or a lane), and a lane may
  # drive the scan output directly. Chain 8 holds the hclk flops. No chain ends on the first stage of a
  # synchronizer, whose register is named first in its wrapper.
  set stitched {}
  for {set k 0} {$k <= 8} {incr k} {
    if {[$block findBTerm "scan_in\[$k\]"] eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
      judge 0 "chain $k" "no scan_in\[$k\] or scan_out\[$k\] port"
      continue
    }
    if {[catch {trace_chain $block $k} elements]} {
      judge 0 "chain $k" "broken: $elements"
      continue
    }
    set faults {}
    set order {}
    set top_flops 0
    set lockups 0
    set previous ""
    set latched 0
    set domain [expr {$k < 8 ? "clk" : "hclk"}]
    for {set position 0} {$position < [llength $elements]} {incr position} {
      lassign [lindex $elements $position] kind inst index
      set name [$inst getName]
      switch $kind {
        latch {
          incr lockups
          set latched 1
          set root [clock_root [[$inst findITerm CLK] getNet]]
          if {![string match DLL* [[$inst getMaster] getName]] || $root ne "clk"} {
            lappend faults "$name is no latch open while clk is low"
          }
          continue
        }
        lane {
          set tree "lane $name"
          lappend order [regexp -inline {\d+} $name]
          if {$index != $k} {
            lappend faults "enters $name at scan_in\[$index\]"
          }
        }
        flop {
          set tree top
          incr top_flops
          dict incr stitched $inst
          if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
            lappend faults "$name is not on $domain"
          }
          if {$position == [llength $elements] - 1 && [regexp {\.first(\$.*)?$} $name]} {
            lappend faults "ends on the synchronizer stage $name"
          }
        }
      }
      if {$previous ne "" && $previous ne $tree && !$latched} {
        lappend faults "no lockup latch from $previous to $tree"
      }
      set previous $tree
      set latched 0
    }
    if {$k < 8} {
      if {[lsort -integer $order] ne $indices} {
        lappend faults "passes lanes $order"
      }
    } elseif {[llength $order] || $lockups} {
      lappend faults "holds [llength $order] lanes and $lockups latches"
    }
    set lane_order [expr {[llength $order] ? "lanes [join $order]" : "no lanes"}]
    judge [expr {[llength $faults] == 0 && $top_flops > 0}] "chain $k" "$top_flops top flops on $domain, $lane_order,\
      $lockups lockup latches[expr {[llength $faults] ? ", faults[examples $faults]" : ""}]"
  }
  set twice [dict keys [dict filter $stitched script {inst count} {expr {$count > 1}}]]
  set all_flops [expr {$clk_flops + $hclk_flops}]
  judge [expr {[dict size $stitched] == $all_flops && [llength $twice] == 0}] "chain coverage" \
    "[dict size $stitched] of $all_flops scan flops on a chain, [llength $twice] on two, $latches latches in the top"
}

if {"routed" in $parts} {
  # signal wiring
  # Every shape of a signal net stays at or below the ceiling, and a via counts by its upper layer.
  set ceiling [level_of $::env(CLUSTER_SIGNAL_LAYER_MAX)]
  set power_levels [lmap name $::env(CLUSTER_POWER_LAYERS) {level_of $name}]
  set decoder [odb::dbWireDecoder]
  set routed 0
  set above {}
  set on_power {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set levels {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        }
        if {$layer ne "NULL"} {
          dict set levels [$layer getRoutingLevel] 1
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set layer [[$box getBlockVia] getTopLayer]
        } else {
          set layer [[$box getTechVia] getTopLayer]
        }
        dict set levels [$layer getRoutingLevel] 1
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set levels [[$box getTechLayer] getRoutingLevel] 1
        }
      }
    }
    set top [expr {[dict size $levels] ? [tcl::mathfunc::max {*}[dict keys $levels]] : 0}]
    if {$top > $ceiling} {
      lappend above "[$net getName] ([[$tech findRoutingLayer $top] getName])"
    }
    foreach level $power_levels {
      if {[dict exists $levels $level]} {
        lappend on_power [$net getName]
        break
      }
    }
  }
  judge [expr {$routed > 0}] "signal routing" "$routed signal nets routed"
  judge [expr {[llength $above] == 0}] "signal layers" "[llength $above] nets above\
    $::env(CLUSTER_SIGNAL_LAYER_MAX)[examples $above]"
  judge [expr {[llength $on_power] == 0}] "power layers" "[llength $on_power] signal nets on\
    $::env(CLUSTER_POWER_LAYERS)[examples $on_power]"

  # cells in the memory keep-outs
  set objects {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend objects [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set entered [concat {*}[dict values [keepout_entries $keepouts $objects]]]
  judge [expr {[llength $entered] == 0}] "memory keep-outs" "[llength $objects] placed cells, [llength $entered]\
    within $::env(MACRO_HALO) um of a memory[examples $entered]"
}

if {$failures} {
  puts "cluster floorplan check: $failures failed"
  exit 1
}
puts "cluster floorplan check: passed"
