source $::env(FLOW_GEOMETRY_TCL)
source $::env(SCAN_TCL)

str_scan_enable scan_en

set block [ord::get_db_block]
set die [$block getDieArea]
set height [str_um [$die dy]]
set lanes [str_lanes]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [str_um [$lane_master getWidth]]
set lane_height [str_um [$lane_master getHeight]]

# the partition's own pin groups size its south zones, as in its floorplan
set input_pins 0
set output_pins 0
foreach mterm [$lane_master getMTerms] {
  if { [regexp {^(rx_clk|rx_rst_n|rx_data)} [$mterm getName]] } {
    incr input_pins
  } elseif { [string match car_* [$mterm getName]] } {
    incr output_pins
  }
}
set zones [str_south_zones $lane_width $input_pins $output_pins]

# partitions along the north edge in lane order, each east of its channel
set lane_y [expr { $height - $::str_top_margin - $lane_height }]
set lane_x {}
foreach lane $lanes {
  set x [expr { $::str_top_margin + ([llength $lane_x] + 1) * $::str_partition_channel
    + [llength $lane_x] * $lane_width }]
  $lane setOrient R0
  $lane setLocation [str_dbu $x] [str_dbu $lane_y]
  $lane setPlacementStatus FIRM
  lappend lane_x $x
}

# each lane's RAMs beneath it in its slots, where the enables and clocks sit
# on the macro's pin edge. Each RAM snapped down from the partition's gap
# gives a top edge; the lowest of these is the one top line under the
# partitions, and every RAM is snapped down from that line, so that no
# shorter RAM's top and halo rise into the rows of the channel under the
# partitions, where the core_clk trunk nodes and repeaters stand. The
# heights differ by 5.6 um, not a multiple of the grid, so a shorter RAM's
# top lies up to one grid step below the line; the grid keeps the RAM pins
# on the M4 tracks.
set ram_top [tcl::mathfunc::min {*}[lmap ram [str_rams] {
  set height [str_um [[$ram getMaster] getHeight]]
  expr { [str_snap_down [expr { $lane_y - $::str_ram_gap - $height }] $::str_grid_y] + $height } }]]
foreach ram [str_rams] {
  lassign [str_ram_owner $ram] owner group
  set x [expr { [lindex $lane_x [lsearch $lanes $owner]] + [lindex [dict get $zones $group] 0] + $::str_ram_channel }]
  set y [str_snap_down [expr { $ram_top - [str_um [[$ram getMaster] getHeight]] }] $::str_grid_y]
  $ram setOrient R0
  $ram setLocation [str_dbu $x] [str_dbu $y]
  $ram setPlacementStatus FIRM
}

# south edge, west to east: each lane's input group under its input zone and
# its carrier group under its output zone. Carrier 3, the core, AXI and test
# groups and lane input 4 share the stretch from carrier zone 3 to input zone
# 4 in proportion to their pins.
proc lane_ports { lane } {
  set data [str_ports rx${lane}_data*]
  return [list [concat rx${lane}_rst_n [lrange $data 0 32] rx${lane}_clk [lrange $data 33 end]] \
    [concat car${lane}_valid car${lane}_sym [str_ports car${lane}_i*] [str_ports car${lane}_q*]]]
}
# AXI4-Lite in the order of the interface manual's port table
set axi {}
foreach name {aresetn awaddr araddr awprot arprot awvalid awready wdata wstrb wvalid wready
    bresp bvalid bready arvalid arready rdata rresp rvalid rready} {
  lappend axi {*}[str_ports s_axi_$name*]
}
set middle [concat core_clk core_rst_n sysref ctl_phase $axi irq \
  scan_clk test_mode scan_en [str_ports scan_in*] [str_ports scan_out*]]
if { [llength $axi] != [llength [str_ports s_axi_*]] } {
  utl::error FLW 907 "AXI pin order covers [llength $axi] of [llength [str_ports s_axi_*]] ports."
}

set rows {}
foreach lane {0 1 2 3 4 5 6 7} {
  lassign [lane_ports $lane] input output
  set x [lindex $lane_x $lane]
  lappend rows [list [expr { $x + [lindex [dict get $zones input] 0] }] [expr { $x + [lindex [dict get $zones input] 1] }] $input]
  lappend rows [list [expr { $x + [lindex [dict get $zones output] 0] }] [expr { $x + [lindex [dict get $zones output] 1] }] $output]
}
lassign [lindex $rows 7] from - carrier
lassign [lindex $rows 8] - to input
set shared [list $carrier $middle $input]
set total [llength [concat {*}$shared]]
set stretch {}
set x $from
foreach names $shared {
  set next [expr { $x + ($to - $from) * [llength $names] / double($total) }]
  lappend stretch [list $x $next $names]
  set x $next
}
set rows [concat [lrange $rows 0 6] $stretch [lrange $rows 9 end]]

set pin_file $::env(RESULTS_DIR)/diopside_str_pins.tcl
set channel [open $pin_file w]
foreach row $rows {
  lassign $row from to names
  str_pin_row $channel south M5 $from $to $names
}
close $channel
source $pin_file

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 903 "Port [$bterm getName] has no place in the pin plan."
  }
}
