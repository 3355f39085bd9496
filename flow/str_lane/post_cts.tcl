source $::env(SCAN_TCL)
source [file dirname $::env(SCAN_TCL)]/scan_reorder.tcl

# the chains shift on scan_clk, which the tree step deleted: it is made again
# for the measurement only, and the constraints read after this hook bring
# it back with the rest
create_clock -name scan_clk -period 5000 -add [get_ports core_clk]
set_propagated_clock [get_clocks scan_clk]

# current chains
set block [ord::get_db_block]
set core_root [str_net_root [[$block findBTerm core_clk] getNet]]
set scan_outs [str_ports_of_bus scan_out]
set chains {}
foreach scan_in [str_ports_of_bus scan_in] scan_out $scan_outs {
  lappend chains [list $scan_in $scan_out [str_scan_walk [$scan_in getNet] $scan_out $scan_outs]]
}
set arrivals [str_scan_arrivals scan_clk [concat {*}[lmap chain $chains { lindex $chain 2 }]]]

# a link may step to a later leaf by this much, in ps. Links between flops
# on one leaf differ by a few ps of leaf wire and are not held to it.
set tolerance 3

# order each chain by clock leaf and link it again
set totals {0.0 0 0.0 0}
foreach chain $chains {
  lassign $chain scan_in scan_out flops
  set start [[[lindex $flops 0] findITerm SI] getNet]
  set driver [str_driver $start]
  set start_point [str_scan_point [expr { $driver == "NULL" ? $scan_in : [$driver getInst] }]]

  # a port on a shared net keeps its last flop, since moving it would need a new buffer
  set port_buffer [str_scan_port_buffer $scan_out]
  set fixed_end [expr { $port_buffer == "NULL" ? [lindex $flops end] : "" }]
  set end_point [str_scan_point [expr { $port_buffer == "NULL" ? $scan_out : $port_buffer }]]

  set order [str_scan_leaf_order $flops $arrivals $start_point $core_root $tolerance $fixed_end]
  if { [lsort $order] ne [lsort $flops] } {
    utl::error FLW 936 "Reordered chain to [$scan_out getName] lost or doubled flops."
  }
  lassign [str_scan_measure $flops $arrivals $start_point $end_point $tolerance] length_before later_before
  lassign [str_scan_measure $order $arrivals $start_point $end_point $tolerance] length_after later_after worst
  set removed [str_scan_relink $order $start $port_buffer]
  utl::info FLW 937 [format "Scan chain %s: %d flops, link length %.0f to %.0f um, %d to %d links to a later leaf, worst step %s ps%s, %d link buffers removed." \
    [$scan_out getName] [llength $flops] $length_before $length_after $later_before $later_after \
    [join [lmap {corner step} $worst { format "%s %.1f" $corner $step }] ", "] \
    [expr { $fixed_end eq "" ? "" : ", end flop kept" }] $removed]
  lassign $totals total_before total_later_before total_after total_later_after
  set totals [list [expr { $total_before + $length_before }] [expr { $total_later_before + $later_before }] \
    [expr { $total_after + $length_after }] [expr { $total_later_after + $later_after }]]
}
utl::info FLW 938 [format "Scan chains ordered by clock leaf: link length %.0f to %.0f um, %d to %d links to a later leaf by over %s ps." \
  [lindex $totals 0] [lindex $totals 2] [lindex $totals 1] [lindex $totals 3] $tolerance]

delete_clock [get_clocks scan_clk]
