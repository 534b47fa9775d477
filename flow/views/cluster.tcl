set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_DIR)
set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# supply pins at the bumps
# Each bump's pad meets the top straps of its own net under it, as in the cluster's bump plan, and only those pieces
# become supply pins. The database is not written back.
set die [$block getDieArea]
set pitch [expr {round($::env(BUMP_PITCH) * $um)}]
set origin [expr {round($::env(BUMP_ORIGIN) * $um)}]
set half [expr {round($::env(BUMP_PAD) * $um / 2)}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set pins 0
  for {set i 0} {$origin + $i * $pitch < [$die xMax]} {incr i} {
    for {set j 0} {$origin + $j * $pitch < [$die yMax]} {incr j} {
      if {($i + $j) % 2 != ($net_name eq "VSS")} {
        continue
      }
      set x [expr {$origin + $i * $pitch}]
      set y [expr {$origin + $j * $pitch}]
      set fed 0
      foreach strap $straps {
        lassign $strap layer left bottom right top
        set centre [expr {($left + $right) / 2}]
        if {$centre < $x - $half || $centre > $x + $half || $bottom > $y + $half || $top < $y - $half} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {max($left, $x - $half)}] [expr {max($bottom, $y - $half)}] \
          [expr {min($right, $x + $half)}] [expr {min($top, $y + $half)}]
        $bpin setPlacementStatus FIRM
        incr fed
      }
      if {$fed == 0} {
        error "the $net_name bump at ([expr {$x / double($um)}], [expr {$y / double($um)}]) um meets no strap of its net"
      }
      incr pins $fed
    }
  }
  puts "$net_name: $pins pin shapes from [llength $straps] straps"
}
write_abstract_lef -bloat_occupied_layers $out/rnm_cluster.lef

# netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/rnm_cluster.v

# ports without a wire
source flow/views/port_wires.tcl
wire_bare_ports

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rnm_cluster_slow.spef
file delete rnm_cluster.totCap
