source $::env(SCAN_TCL)
source $::env(SPARES_TCL)

# spare groups on a five by five grid, with rx_clk flops where the grid
# cell holds the receiver's registers
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_net [[$block findBTerm core_clk] getNet]
set points [str_register_points]
set rx_roots [lsearch -all -inline -not -exact [dict keys $points] [$core_net getName]]
if { [llength $rx_roots] != 1 } {
  utl::error FLW 963 "Expected one receiver clock root besides core_clk, found: $rx_roots."
}
set rx_root [lindex $rx_roots 0]
set rx_net [$block findNet $rx_root]
set pitch [expr { [$core dx] / 5 }]
set cells 0
for { set row 0 } { $row < 5 } { incr row } {
  for { set column 0 } { $column < 5 } { incr column } {
    set x [expr { [$core xMin] + round(($column + 0.5) * $pitch) }]
    set y [expr { [$core yMin] + round(($row + 0.5) * $pitch) }]
    set clocks [list [list core $core_net 2]]
    if { [str_count_near [dict get $points $rx_root] $x $y [expr { $pitch / 2 }]] >= 20 } {
      lappend clocks [list rx $rx_net 2]
    }
    incr cells [str_spare_group g$row$column $x $y $clocks]
  }
}
set syncs [str_spare_syncs [dict create [$core_net getName] core $rx_root rx]]
str_spare_hold
utl::info FLW 962 "Spares: $cells cells in 25 groups, $syncs reset synchronizer spares."

set starts [str_port_nets scan_in]
set chains [str_scan_order [str_scan_flops] [llength $starts] y]
set core_root [str_net_root [[[ord::get_db_block] findBTerm core_clk] getNet]]
set lengths [str_scan_link $chains $starts [str_ports_of_bus scan_out] $core_root]
utl::info FLW 904 "Scan chains stitched by location, lengths $lengths."

# cells added by timing-driven placement have no supply yet
global_connect
