source $::env(FLOW_GEOMETRY_TCL)
source $::env(SCAN_TCL)

# the tree builder puts RAM clock pins on its macro tree with the
# partitions, and delays them through chains of delay buffers or not at
# all. They are taken off here, and each RAM gets a leaf buffer of its own
# on the register tree after it.
set ::str_extra_leaves {}
foreach ram [str_rams] {
  set pins {}
  foreach pin {wclk rclk} {
    lappend pins [$ram findITerm $pin]
  }
  lappend ::str_extra_leaves [list [$ram getName] [str_net_root [[lindex $pins 0] getNet]] $pins]
}
foreach group $::str_extra_leaves {
  foreach iterm [lindex $group 2] {
    $iterm disconnect
  }
}

# the ctl_clk tree starts behind the divider flop, or in shift mode behind
# the bypass of its clock mux. Both are fed after the tree from the register
# tree's input, a register tree's delay ahead of the leaves, so that the
# ctl_clk registers land beside the core_clk ones.
set ctl_mux [[ord::get_db_block] findInst u_ctl_clock_mux.u_mux]
set bypass [$ctl_mux findITerm B1]
set divider [str_driver [[$ctl_mux findITerm A1] getNet]]
while { [regexp {^(BUF|INV)} [[[$divider getInst] getMaster] getName]] } {
  set divider [str_driver [[[$divider getInst] findITerm A] getNet]]
}
set ::str_ctl_source [list [[$divider getInst] findITerm CLK] $bypass]
foreach iterm $::str_ctl_source {
  $iterm disconnect
}
utl::info FLW 910 "[llength $::str_extra_leaves] RAM clock pin groups, the ctl_clk divider [[$divider getInst] getName] and the bypass taken off the tree."

# the partitions' core_clk pins get a trunk of their own after the tree. On
# the builder's macro tree their last wires ran up to 300 um from one buffer,
# and the registers were then balanced to pins that arrived 550 ps late.
set ::str_trunk_pins {}
set ::str_trunk_root [[[lindex [str_lanes] 0] findITerm core_clk] getNet]
foreach lane [str_lanes] {
  set pin [$lane findITerm core_clk]
  if { [$pin getNet] != $::str_trunk_root } {
    utl::error FLW 914 "[$lane getName]/core_clk is not on [$::str_trunk_root getName]."
  }
  lappend ::str_trunk_pins $pin
  $pin disconnect
}

source [file join [file dirname [info script]] placement_search.tcl]
