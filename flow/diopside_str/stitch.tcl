source $::env(SCAN_TCL)
source $::env(FLOW_GEOMETRY_TCL)

# the stage flops held in the band during global placement are free again
foreach inst $::str_band_anchors {
  $inst setPlacementStatus PLACED
}

# spare groups in the band, one under each partition and three at the
# central logic, clear of the channel rows where the trunk nodes stand
source $::env(SPARES_TCL)
set block [ord::get_db_block]
set points [str_register_points]
set core_root [str_net_root [[[lindex [str_lanes] end] findITerm core_clk] getNet]]
set ctl_roots [lsearch -all -inline -not -exact [dict keys $points] $core_root]
if { [llength $ctl_roots] != 1 } {
  utl::error FLW 963 "Expected one control clock root besides $core_root, found: $ctl_roots."
}
set ctl_root [lindex $ctl_roots 0]
set ctl_points [dict get $points $ctl_root]
set band_y [expr { ([[$block getCoreArea] yMin] + [tcl::mathfunc::min {*}[lmap ram [str_rams] { [$ram getBBox] yMin }]]) / 2 }]
set places {}
foreach lane [str_lanes] {
  lappend places band[expr { [llength $places] / 2 }] [expr { ([[$lane getBBox] xMin] + [[$lane getBBox] xMax]) / 2 }]
}
set centre [expr { round([tcl::mathop::+ {*}[lmap point $ctl_points { lindex $point 0 }]] / double([llength $ctl_points])) }]
foreach index {0 1 2} offset {-20 0 20} {
  lappend places centre$index [expr { $centre + [str_dbu $offset] }]
}
set cells 0
foreach {group x} $places {
  set clocks [list [list core [$block findNet $core_root] 2]]
  if { [str_count_near $ctl_points $x $band_y [str_dbu 30]] >= 20 } {
    lappend clocks [list ctl [$block findNet $ctl_root] 2]
  }
  incr cells [str_spare_group $group $x $band_y $clocks]
}
set syncs [str_spare_syncs [dict create $core_root core $ctl_root ctl]]
str_spare_hold
utl::info FLW 962 "Spares: $cells cells in [expr { [llength $places] / 2 }] groups, $syncs reset synchronizer spares."

# chain i already runs through the partitions in lane order, so it continues
# from the last lane's scan_out pin through the top's own flops to the
# scan_out port in the middle of the south edge.
set last_lane [lindex [str_lanes] end]
set starts {}
for { set bit 0 } { [set iterm [$last_lane findITerm "scan_out\[$bit\]"]] != "NULL" } { incr bit } {
  lappend starts [$iterm getNet]
}
set ends [str_ports_of_bus scan_out]
set turn 0
foreach port $ends {
  set turn [expr { $turn + [[[lindex [$port getBPins] 0] getBBox] xMin] / [llength $ends] }]
}

# each chain takes a horizontal stripe of the top's flops and walks it west
# from the last lane to the far west edge, then back east to the port, so
# that no link crosses the die in one hop.
proc walk { flops turn } {
  set east {}
  set west {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if { $x >= $turn } {
      lappend east [list $inst $x $y]
    } else {
      lappend west [list $inst $x $y]
    }
  }
  set west [lsort -integer -index 2 $west]
  set half [expr { [llength $west] / 2 }]
  set order [concat [lsort -integer -decreasing -index 1 $east] \
    [lsort -integer -decreasing -index 1 [lrange $west 0 [expr { $half - 1 }]]] \
    [lsort -integer -index 1 [lrange $west $half end]]]
  return [lmap point $order { lindex $point 0 }]
}

set points [lsort -integer -index 1 [lmap inst [str_scan_flops] { list $inst [lindex [$inst getLocation] 1] }]]
set total [llength $points]
set count [llength $starts]
set chains {}
for { set chain 0 } { $chain < $count } { incr chain } {
  set stripe [lrange $points [expr { $chain * $total / $count }] [expr { ($chain + 1) * $total / $count - 1 }]]
  lappend chains [walk [lmap point $stripe { lindex $point 0 }] $turn]
}
set core_root [str_net_root [[$last_lane findITerm core_clk] getNet]]
set lengths [str_scan_link $chains $starts $ends $core_root]
utl::info FLW 904 "Scan chains continued through the top by location, lengths $lengths."

# cells added by timing-driven placement have no supply yet
global_connect
