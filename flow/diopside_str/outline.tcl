source $::env(FLOW_GEOMETRY_TCL)

# sizes of the partition, the RAM row and the top's own cells
set block [ord::get_db_block]
set lane [[lindex [str_lanes] 0] getMaster]
set lane_width [str_um [$lane getWidth]]
set lane_height [str_um [$lane getHeight]]
set ram_height 0.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] in [dict values $::str_ram_master] } {
    set ram_height [expr { max($ram_height, [str_um [$master getHeight]]) }]
  } elseif { ![$master isBlock] } {
    set area [expr { $area + [str_um [$master getWidth]] * [str_um [$master getHeight]] }]
  }
}

# eight partitions in a row along the north, each with the channel that
# feeds its control pins to its west, their RAMs in a row beneath them, and
# the top's own logic in a band along the south edge at the planned
# utilization.
set row_width [expr { 8 * ($lane_width + $::str_partition_channel) }]
set band [str_snap_up [expr { max($::str_band_min, $area * 100.0 / $::env(PLACE_UTILIZATION) / $row_width) }] \
  $::str_grid_y]
set ram_row [str_snap_up $ram_height $::str_grid_y]
set margin $::str_top_margin
set width [expr { $row_width + 2 * $margin }]
set height [expr { $band + $ram_row + $::str_ram_gap + $lane_height + 2 * $margin }]
set ::env(CORE_AREA) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
set ::env(DIE_AREA) [list 0 0 $width $height]
utl::info FLW 905 [format "Top outline: %.2f x %.2f um (%.1f:1), band %.2f um for %.0f um2 of own cells." \
  $width $height [expr { $width / $height }] $band $area]
