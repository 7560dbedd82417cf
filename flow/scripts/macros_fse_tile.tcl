# The four lanes stand in two columns around a west-east spine, the north ones as placed (pins on
# their south edge) and the south ones flipped in y (pins on their north edge), so every lane's
# pins face the spine. The front end sits west of them, centred on the spine, with the top's
# configuration and observe logic in the bands above and below it. The top's receive logic takes a
# strip along the west pins, and its result queues and assembly a strip along the east pins.

# PARTITIONS BY QUERY
foreach name {u_front u_lane0 u_lane1 u_lane2 u_lane3} {
  if {[$block findInst $name] eq "NULL"} {
    error "partition $name not found"
  }
}
set lane [[$block findInst u_lane0] getMaster]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set front [[$block findInst u_front] getMaster]
set front_width [expr {[$front getWidth] / double($dbu)}]
set front_height [expr {[$front getHeight] / double($dbu)}]

# OUTLINE
# The height is the two lane rows, the spine and a margin at each edge. The top's own cells fill
# the bands beside the front end and the spine first, and the rest goes into the two edge strips,
# shared by west_share.
set die_height [expr {2 * $edge_margin + 2 * $lane_height + $spine}]
if {$die_height < $front_height + 2 * $channel} {
  error "the front end is taller than the lane rows and the spine"
}
set top_area [expr {$cell_area * 100.0 / $utilization}]
set bands_area [expr {$front_width * ($die_height - $front_height) + (2 * $lane_width + 2 * $channel) * $spine}]
set strips_width [expr {max(0.0, $top_area - $bands_area) / $die_height}]
set west_width [expr {max($min_strip, $west_share * $strips_width)}]
set east_width [expr {max($min_strip, (1.0 - $west_share) * $strips_width)}]
set front_x $west_width
set lane_x0 [expr {$front_x + $front_width + $channel}]
set lane_x1 [expr {$lane_x0 + $lane_width + $channel}]
set die_width [expr {$lane_x1 + $lane_width + $east_width}]
lassign [initialize_die $die_width $die_height] die_width die_height
puts [format "aspect %.2f : 1" [expr {$die_width / $die_height}]]

# PARTITIONS
set south_y $edge_margin
set spine_y [expr {$south_y + $lane_height}]
set north_y [expr {$spine_y + $spine}]
set front_y [expr {$spine_y + 0.5 * $spine - 0.5 * $front_height}]
place_macro -macro_name u_front -location [list $front_x $front_y] -orientation R0
foreach name $north_lanes x [list $lane_x0 $lane_x1] {
  place_macro -macro_name $name -location [list $x $north_y] -orientation R0
}
foreach name $south_lanes x [list $lane_x0 $lane_x1] {
  place_macro -macro_name $name -location [list $x $south_y] -orientation MX
}

# CHANNELS
# The channels beside the lanes and the margins above and below them carry wires only. Logic stays
# in the spine, the bands and the edge strips.
set front_end [expr {$front_x + $front_width}]
set lane_end [expr {$lane_x1 + $lane_width}]
foreach region [list \
    [list $front_end 0 $lane_x0 $spine_y] \
    [list $front_end [expr {$spine_y + $spine}] $lane_x0 $die_height] \
    [list [expr {$lane_x0 + $lane_width}] 0 $lane_x1 $spine_y] \
    [list [expr {$lane_x0 + $lane_width}] [expr {$spine_y + $spine}] $lane_x1 $die_height] \
    [list $lane_x0 0 $lane_end $south_y] \
    [list $lane_x0 [expr {$north_y + $lane_height}] $lane_end $die_height]] {
  create_blockage -region $region
}
