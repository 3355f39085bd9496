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

# the top's registers and clock gates get a tree of their own under each
# partition, each fed after the tree from the trunk beside that partition's
# pin. One tree over the whole band put leaves 300 um from their flops
# (u_align.sysref_q on a leaf of u_stage7's flops), its long wires reached
# 134 ps of slew and 714 ps of insertion, and skew to the partitions was
# 205 ps. Each register joins the partition whose middle is nearest; the
# builder makes the tree below each group's buffer, and the tree it makes
# above them is taken away after it.
set centres [lmap lane [str_lanes] { expr { ([[$lane getBBox] xMin] + [[$lane getBBox] xMax]) / 2 } }]
set groups [dict create]
set spares {}
foreach iterm [$::str_trunk_root getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { ![$master isSequential] && ![string match ICG* [$master getName]] } {
    utl::error FLW 951 "[[$iterm getInst] getName] ([$master getName]) is on the core clock root."
  }
  if { [string match spare_* [[$iterm getInst] getName]] } {
    lappend spares $iterm
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set distances [lmap centre $centres { expr { abs($x - $centre) } }]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  dict lappend groups $nearest $iterm
}

# spare flops join the nearest group of real registers for the builder.
# Under lane 7, which has none, a group of two spares of its own put a
# buffer on the root's wire 115 um beyond the last one and made every trunk
# pin 28 ps later. On the lane 6 group's tree their leaf wire ran about
# 115 um and reached 66.6 ps of slew at TT (limit 60), so post_cts.tcl
# gives such spares a buffer of their own after the tree
# (::str_spare_moves: partition index to the spares' instance names).
set occupied [lsort -integer [dict keys $groups]]
set extents [dict create]
foreach index $occupied {
  dict set extents $index [dict get $groups $index]
}
set ::str_spare_moves [dict create]
foreach iterm $spares {
  lassign [[$iterm getInst] getLocation] x y
  set distances [lmap index $occupied { expr { abs($x - [lindex $centres $index]) } }]
  dict lappend groups [lindex $occupied [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] $iterm
  set distances [lmap centre $centres { expr { abs($x - $centre) } }]
  set own [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  if { $own ni $occupied } {
    dict lappend ::str_spare_moves $own [[$iterm getInst] getName]
  }
}
set ::str_band_groups {}
foreach index [lsort -integer [dict keys $groups]] {
  set iterms [dict get $groups $index]
  set xs [lmap iterm [dict get $extents $index] { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm [dict get $extents $index] { lindex [[$iterm getInst] getLocation] 1 }]
  set name clkbuf_band_$index
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create [ord::get_db_block] clknet_band_$index]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $::str_trunk_root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2) }] \
    [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2) }]
  $buffer setPlacementStatus PLACED
  lappend ::str_band_groups [list [lindex [str_lanes] $index] $name [llength $iterms]]
}
utl::info FLW 952 "Top registers in [llength $::str_band_groups] groups by partition: [join [lmap group $::str_band_groups { lindex $group 2 }] {, }]."

source [file join [file dirname [info script]] placement_search.tcl]
