source $::env(SCAN_TCL)

set starts [str_port_nets scan_in]
set chains [str_scan_order [str_scan_flops] [llength $starts] y]
set core_root [str_net_root [[[ord::get_db_block] findBTerm core_clk] getNet]]
set lengths [str_scan_link $chains $starts [str_ports_of_bus scan_out] $core_root]
utl::info FLW 904 "Scan chains stitched by location, lengths $lengths."

# cells added by timing-driven placement have no supply yet
global_connect
