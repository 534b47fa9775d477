# ports without a wire
# An input port that drives nothing (the lane's instr[127:118], the cluster's unused AHB inputs) has only its pin
# shape, and the extractor skips a net without a wire, so write_spef left it out. Such a port gets a wire over its
# own pin shape for the session, which the extractor then takes as the net's metal. The database is not written
# back.
proc wire_bare_ports {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] > 0} {
      puts "no parasitics for net [$net getName]: no wire between [llength $bterms] ports and [llength $iterms]\
        cell pins"
      continue
    }
    set bterm [lindex $bterms 0]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      puts "no parasitics for net [$net getName]: port [$bterm getName] has no pin shape"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set half [expr {[$layer getWidth] / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    if {[$box getDY] >= [$box getDX]} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      $encoder addPoint $x [expr {[$box yMin] + $half}]
      $encoder addBTerm $bterm
      $encoder addPoint $x [expr {[$box yMax] - $half}]
    } else {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      $encoder addPoint [expr {[$box xMin] + $half}] $y
      $encoder addBTerm $bterm
      $encoder addPoint [expr {[$box xMax] - $half}] $y
    }
    $encoder end
    puts "port [$bterm getName] drives no cell: wire over its [$layer getName] pin shape"
  }
}
