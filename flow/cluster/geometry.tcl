# lane and memory outlines
set db [ord::get_db]
set lane_master [$db findMaster rnm_lane]
set memory_master [$db findMaster fakeram_256x128]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]

# site and grid unit
# The grid unit is the least common multiple of the site width and the track pitches of M1 to the top routing layer.
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set unit [$site getWidth]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    set pitch [$layer getPitch]
    set divisor $unit
    set rest $pitch
    while {$rest > 0} {
      lassign [list $rest [expr {$divisor % $rest}]] divisor rest
    }
    set unit [expr {$unit / $divisor * $pitch}]
  }
}
set grid_unit [ord::dbu_to_microns $unit]

# lane pitch
# The pitch is the narrowest whole number of grid units above the lane and its least channel that is a whole number
# of M7 strap pitches, with the strap pitch between 8 and 13 um and nearest the configured one. Every lane then lands
# on the top grid and tracks alike.
set units [expr {int(ceil(($lane_width + $::env(LANE_CHANNEL_MIN)) / $grid_unit - 1e-6))}]
set strap_pitch 0
while {$strap_pitch == 0} {
  for {set size 1} {$size <= $units} {incr size} {
    set pitch [expr {$size * $grid_unit}]
    if {$units % $size == 0 && $pitch >= 8.0 && $pitch <= 13.0
        && ($strap_pitch == 0 || abs($pitch - $::env(M7_STRAP_PITCH)) < abs($strap_pitch - $::env(M7_STRAP_PITCH)))} {
      set strap_pitch $pitch
    }
  }
  if {$strap_pitch == 0} {
    incr units
  }
}
set lane_pitch [expr {$units * $grid_unit}]

# rows of the cluster, south to north
set south_row_y $::env(SOUTH_CHANNEL)
set spine_y [expr {$south_row_y + $lane_height}]
set spine_height [expr {ceil(($memory_height + 2 * $::env(SPINE_MARGIN)) / $row_height - 1e-6) * $row_height}]
set north_row_y [expr {$spine_y + $spine_height}]
set strip_y [expr {$north_row_y + $lane_height}]
set die_height [expr {$strip_y + $::env(NORTH_STRIP)}]

# columns, west to east
set west_x $::env(EDGE_CHANNEL)
set die_width [expr {ceil(($west_x + 3 * $lane_pitch + $lane_width + $::env(EDGE_CHANNEL)) / $grid_unit) * $grid_unit}]
proc column_x {column} {
  expr {$::west_x + $column * $::lane_pitch}
}

# plain channels
set channels [dict create \
  between_lanes [expr {$lane_pitch - $lane_width}] \
  west $west_x \
  east [expr {$die_width - [column_x 3] - $lane_width}] \
  south $south_row_y \
  north [expr {$die_height - $strip_y}]]
dict for {name width} $channels {
  if {$width > 12.0 + 1e-6} {
    error "the $name channel is [format %.3f $width] um wide, above 12 um"
  }
}
