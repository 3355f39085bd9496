source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_DB) 3_place.sdc

set ::clock_tree_built 1
source $::env(STR_SDC_FILE)
set_wire_rc -clock -layer $::env(STR_CLOCK_LAYER)
# after global routing the wires are estimated from the routes
if { [string match 5_* $::env(TRUNK_DB)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# properties come in the libraries' unit, ps
proc ps { time } {
  return [format %.1f $time]
}

proc um { dbu } {
  return [format %.2f [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

# partition pins: arrival and slew of the rising core_clk edge at SS
set arrivals {}
foreach lane {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_lane$lane/core_clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if { $arrival eq "" || $slew eq "" } {
    utl::error FLW 960 "No arrival at u_lane$lane/core_clk."
  }
  lappend arrivals $arrival
  puts [format "trunk pin u_lane%d %s ps slew %s ps" $lane [ps $arrival] [ps $slew]]
}
set west [expr { ([lindex $arrivals 0] + [lindex $arrivals 1] + [lindex $arrivals 2] + [lindex $arrivals 3]) / 4 }]
set east [expr { ([lindex $arrivals 4] + [lindex $arrivals 5] + [lindex $arrivals 6] + [lindex $arrivals 7]) / 4 }]
puts "trunk spread [ps [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]] ps, east minus west [ps [expr { $east - $west }]] ps"

# trunk buffers against the point that the tree asks for: a node midway
# between the partition pins below it, 3 um under the partitions
set block [ord::get_db_block]
set trunk_y [expr { [[[$block findInst u_lane0] getBBox] yMin] - round(3 * [$block getDbUnitsPerMicron]) }]
proc str_lanes_below { net } {
  set lanes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^u_lane[0-7]$} [$inst getName]] && [$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] eq "core_clk" } {
      lappend lanes $inst
    } elseif { [string match clkbuf_trunk_* [$inst getName]] && [$iterm isInputSignal] } {
      lappend lanes {*}[str_lanes_below [[$inst findITerm Y] getNet]]
    }
  }
  return $lanes
}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr { [string match clkbuf_trunk_* [$inst getName]] ? [$inst getName] : [continue] } }]] {
  set inst [$block findInst $inst]
  set lanes [str_lanes_below [[$inst findITerm Y] getNet]]
  lassign [$inst getLocation] x y
  set line [format "trunk buffer %-16s at (%s, %s) feeds %s" [$inst getName] [um $x] [um $y] [join [lmap lane $lanes { $lane getName }] ,]]
  set children [llength [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr { [string match clkbuf_trunk_* [[$iterm getInst] getName]] && [$iterm isInputSignal] ? 1 : [continue] } }]]
  if { $children == 2 } {
    set xs [lmap lane $lanes { [[$lane findITerm core_clk] getBBox] xMin }]
    set ask [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    append line [format ", asked (%s, %s), off %s um" [um $ask] [um $trunk_y] [um [expr { $x - $ask }]]]
  }
  puts $line
}
