source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_DB) 3_place.sdc

set block [ord::get_db_block]
if { ![llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_trunk_*]] } {
  utl::error FLW 1011 "$::env(TRUNK_DB) has no trunk buffers, so it is from before the tree."
}

set ::clock_tree_built 1
source $::env(STR_SDC_FILE)
set_wire_rc -clock -layer $::env(STR_CLOCK_LAYER)
if { $::env(TRUNK_SPEF) ne "" } {
  read_spef $::env(TRUNK_SPEF)
  set wires "read from $::env(TRUNK_SPEF)"
} elseif { [string match 5_* $::env(TRUNK_DB)] } {
  estimate_parasitics -global_routing
  set wires "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# the flow's constraints leave test_mode free, so scan_clk also reaches the
# partition pins through the root mux, 10 ps after core_clk. The functional
# mode's selection keeps the arrivals to core_clk, as the clock report has them.
set_case_analysis 0 [get_ports {test_mode scan_clk}]

# properties come in the libraries' unit, ps
proc ps { time } {
  return [format %.1f $time]
}

proc um { dbu } {
  return [format %.2f [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

# the clock report counts the trunk from the core_clk port's loads, after
# the driving cell that the constraints put ahead of the port
set port_loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set port_arrivals [lsearch -all -inline -not [lmap load $port_loads { get_property $load arrival_max_rise }] {}]
if { ![llength $port_arrivals] } {
  utl::error FLW 1012 "No core_clk arrival at the loads of the core_clk port."
}
set port_arrival [tcl::mathfunc::min {*}$port_arrivals]
puts "trunk wires $wires"
puts "trunk port loads [join [lmap load $port_loads { get_full_name $load }] ,] at [ps $port_arrival] ps"
puts "trunk share counts from the port loads as the clock report does and reads against the 300 ps share, arrival from the core_clk port"

# partition pins: arrival, trunk share and slew of the rising core_clk edge at SS
set shares {}
foreach lane {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_lane$lane/core_clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if { $arrival eq "" || $slew eq "" } {
    utl::error FLW 1010 "No arrival at u_lane$lane/core_clk."
  }
  set share [expr { $arrival - $port_arrival }]
  lappend shares $share
  puts [format "trunk pin u_lane%d share %s ps arrival %s ps slew %s ps" $lane [ps $share] [ps $arrival] [ps $slew]]
}
set west [expr { ([lindex $shares 0] + [lindex $shares 1] + [lindex $shares 2] + [lindex $shares 3]) / 4 }]
set east [expr { ([lindex $shares 4] + [lindex $shares 5] + [lindex $shares 6] + [lindex $shares 7]) / 4 }]
puts "trunk spread [ps [expr { [tcl::mathfunc::max {*}$shares] - [tcl::mathfunc::min {*}$shares] }]] ps, east minus west [ps [expr { $east - $west }]] ps"

# trunk buffers against the point that the tree asks for: a node midway
# between the partition pins below it, 3 um under the partitions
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
