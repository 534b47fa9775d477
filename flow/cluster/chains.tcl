# clock root of a net, through buffers and clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

# shift units
# A flop whose only load is the D pin of another flop of its clock is followed by it in the chain, so a
# synchronizer's first stage feeds nothing but its second stage and no chain ends on it.
proc units {members} {
  set member [dict create]
  foreach inst $members {
    dict set member $inst 1
  }
  set next [dict create]
  set has_previous [dict create]
  foreach inst $members {
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL"
        && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      set follower [[lindex $loads 0] getInst]
      if {[dict exists $member $follower] && ![dict exists $has_previous $follower]} {
        dict set next $inst $follower
        dict set has_previous $follower 1
      }
    }
  }
  set found {}
  foreach inst $members {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $next [lindex $unit end]]} {
      lappend unit [dict get $next [lindex $unit end]]
    }
    lappend found $unit
  }
  return $found
}

# placement helpers
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# chain order by clock leaf
# A scan link between flops of two leaves sees their skew and the derate on both branches, so once the tree is built
# the top's clk flops are laid anew into the eight core segments by leaf. Leaves are taken west to east into segments
# of equal length, split only where a segment ends, and each segment keeps its place in its chain: it starts on the
# net that fed its first flop and ends on the pin that took its last flop's output. Within a segment, leaves and then
# units follow each other nearest first. Buffers that only drove the old links go.
proc segment_of {block k top} {
  set latch [$block findInst scan_lockup_${k}_top]
  if {$latch ne "NULL"} {
    set end [$latch findITerm D]
  } else {
    set port [$block findBTerm "scan_out\[$k\]"]
    set end $port
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set end [[$driver getInst] findITerm A]
    }
  }
  set flops {}
  set net [$end getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[dict exists $top $inst]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      break
    }
  }
  if {![llength $flops]} {
    set name [expr {[string match *dbBTerm* $end] ? [$end getName] : [[$end getInst] getName]}]
    error "chain $k: no top flops ahead of $name"
  }
  set flops [lreverse $flops]
  return [list [[[lindex $flops 0] findITerm SI] getNet] $end $flops]
}

proc walk {items start} {
  set order {}
  set at $start
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set d [distance [lindex $item 0] $at]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set at [lindex $item 0]
  }
  return $order
}

# a pin onto a new net, noting the buffer that drove its old one
proc relink {pin net drivers_name} {
  upvar $drivers_name old_drivers
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    dict set old_drivers [$driver getInst] 1
  }
  $pin disconnect
  $pin connect $net
}

proc restitch_top_chains {block} {
  set top {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
      dict set top $inst 1
    }
  }
  set segments {}
  set members {}
  for {set k 0} {$k < 8} {incr k} {
    set segment [segment_of $block $k $top]
    lappend segments $segment
    lappend members {*}[lindex $segment 2]
  }
  if {[llength $members] != [dict size $top]} {
    error "the core segments hold [llength $members] of [dict size $top] top clk flops"
  }

  # units by leaf, leaves west to east
  set leaves {}
  foreach unit [units $members] {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set keyed {}
  dict for {net units} $leaves {
    set points [lmap unit $units {centre [lindex $unit 0]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set placed [lmap unit $units {list [centre [lindex $unit 0]] $unit}]
    lappend keyed [list [list $x $y] [lsort -integer -index {0 0} $placed]]
  }
  set keyed [lsort -integer -index {0 0} $keyed]
  set total [llength $members]
  set parts {}
  set part {}
  set filled 0
  foreach leaf $keyed {
    set units [lindex $leaf 1]
    while {[llength $units]} {
      set target [expr {([llength $parts] + 1) * $total / 8}]
      set taken {}
      while {[llength $units] && ($filled < $target || [llength $parts] == 7)} {
        set units [lassign $units unit]
        lappend taken $unit
        incr filled [llength [lindex $unit 1]]
      }
      if {[llength $taken]} {
        lappend part [list [lindex $leaf 0] $taken]
      }
      if {$filled >= $target && [llength $parts] < 7} {
        lappend parts $part
        set part {}
      }
    }
  }
  lappend parts $part

  # each part to the segment whose link passes nearest to it
  # A segment's link runs from the driver of its first input to the pin that takes its last output, and the parts
  # are matched to links greedily, nearest pair first.
  set pairs {}
  set index 0
  foreach part $parts {
    set points [lmap leaf $part {lindex $leaf 0}]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set link 0
    foreach segment $segments {
      lassign $segment start end flops
      set driver [$start getFirstOutput]
      set from [expr {$driver eq "NULL" ? [centre [lindex $flops 0]] : [centre [$driver getInst]]}]
      set to [expr {[string match *dbBTerm* $end] ? [centre [lindex [$end getBPins] 0]] : [centre [$end getInst]]}]
      lappend pairs [list [expr {[distance $from $middle] + [distance $to $middle]}] $index $link]
      incr link
    }
    incr index
  }
  set matched {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost index link
    if {![dict exists $matched $link] && ![dict exists $taken $index]} {
      dict set matched $link [lindex $parts $index]
      dict set taken $index 1
    }
  }

  # each part into its segment's place
  set old_drivers {}
  set k 0
  foreach segment $segments {
    set part [dict get $matched $k]
    lassign $segment start end
    set driver [$start getFirstOutput]
    set at [expr {$driver eq "NULL" ? [centre [lindex $segment 2 0]] : [centre [$driver getInst]]}]
    set order {}
    foreach leaf [walk [lmap item $part {list [lindex $item 0] [lindex $item 1]}] $at] {
      set units [walk $leaf $at]
      foreach unit $units {
        lappend order {*}$unit
      }
      set at [centre [lindex $order end]]
    }
    set net $start
    foreach inst $order {
      relink [$inst findITerm SI] $net old_drivers
      set net [[$inst findITerm QN] getNet]
    }
    relink $end $net old_drivers
    puts "chain $k: [llength $order] top flops over [llength $part] leaves"
    incr k
  }

  # buffers left without loads
  set removed 0
  set pending [dict keys $old_drivers]
  set destroyed {}
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[dict exists $destroyed $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      set driver [$input getFirstOutput]
      if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        lappend pending [$driver getInst]
      }
    }
  }
  puts "scan: $removed buffers of the old links removed"
}
