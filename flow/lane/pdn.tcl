# lane grid
# M6 straps alternate VDD and VSS every half pitch, with VDD outermost at equal distances from both core edges and one
# VSS strap fewer, so that a lane mirrored about its horizontal centre line presents the same straps to the cluster's
# M7.
proc define_lane_grid {block} {
  set core [$block getCoreArea]
  set core_height [expr {[$core dy] / double([$block getDbUnitsPerMicron])}]
  set pitch 5.4
  set m6_width 0.288
  set offset [expr {($core_height - $pitch * floor(($core_height - $m6_width) / $pitch)) / 2}]
  define_pdn_grid -name lane -pins M6
  add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
  add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing [expr {$pitch / 2 - $m6_width}] -pitch $pitch \
    -offset $offset -starts_with POWER
  add_pdn_connect -grid lane -layers {M1 M2}
  add_pdn_connect -grid lane -layers {M2 M5}
  add_pdn_connect -grid lane -layers {M5 M6}
}
