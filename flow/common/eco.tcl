source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] keep_wires.tcl]

# the written SDC of a routed database holds input delays with reference
# pins, and OpenSTA crashes once such a delay is replaced. The database is
# read without it, and the flow's constraints are read once, after the
# parasitics, as sign-off reads them.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]
set output [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SPARE_PADDING_TCL)
set block [ord::get_db_block]
set corner $::env(CORNERS)

# fillers out, so that new cells find room
remove_fillers
global_route -start_incremental

# nets that repair changes are estimated from placement, and every other
# net keeps its extracted parasitics. Estimates from global routes stopped
# repair with GRT-0183 in the second session. Nets that an earlier session
# changed have no wires yet, and the extraction no longer matches their
# pins, so they keep their estimates.
proc str_estimate_unrouted { block } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" } {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
str_estimate_unrouted $block
set ::clock_tree_built 1
source $::env(STR_SDC_FILE)
if { $::env(ECO_SDC) ne "" } {
  source $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

report_worst_slack -min
report_worst_slack -max
report_tns
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]

proc str_net_pins { net } {
  set pins [lmap pin [$net getITerms] { string cat [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
  lappend pins {*}[lmap port [$net getBTerms] { $port getName }]
  return [lsort $pins]
}

proc str_cell_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# placement and connections before the repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [str_cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set connections [$net getName] [str_net_pins $net]
}

# the ECO times the extracted routing as sign-off does, so its hold margin
# is small: at the flow's 25 ps it put 266 hold buffers on the top for 197
# endpoints whose worst was -4.3 ps at FF, and routing them took the
# router's whole-die passes
# slew and capacitance first: hold buffers on long scan links in the top's
# band left 22 pins over the 0.32 ns slew limit at SS
repair_design -verbose
# no buffer removal: removing a buffer under incremental global routing
# stopped the top's first ECO with GRT-0703 (no route segment at the pin
# position) when the merged route was checked
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_buffer_removal -verbose

# legalise new and resized cells only
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    lappend added $inst
  } elseif { [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr { [dict size $cells] + [llength $added] - [llength [$block getInsts]] }]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $connections $name] || [dict get $connections $name] ne [str_net_pins $net] }]
  foreach pin [$net getITerms] {
    if { $changed } {
      break
    }
    set inst [$pin getInst]
    set changed [expr { [dict get $cells [$inst getName]] ne [str_cell_state $inst] }]
  }
  if { $changed } {
    lappend touched $net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 941 "[llength $added] cells added, [llength $resized] resized, $removed removed, [llength $touched] nets to route again."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${corner}_congestion.rpt

# detailed routing costs about as much as a whole route however few nets
# changed, so only the last session routes
if { !$::env(ECO_ROUTE) } {
  str_estimate_unrouted $block
  report_worst_slack -min
  report_worst_slack -max
  write_db $output
  write_sdc -no_timestamp [file rootname $output].sdc
  utl::info FLW 940 [format "ECO at %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps by estimate, %d cells added, %d resized, %d nets left for routing." \
    $corner $hold_before [sta::worst_slack -min] $setup_before [sta::worst_slack -max] [llength $added] [llength $resized] [llength $touched]]
  exit
}

# nets that keep their wires keep them through the route, the clock trunk
# among them (keep_wires.tcl)
set lifted [str_lift_rules $block {}]
utl::info FLW 1015 "Non-default rule lifted from [llength $lifted] routed nets for the ECO route."

# an ECO route on a routed block can stop with DRT-1231 on a pin of a net
# that was not touched. Those nets lose their wires too and the route runs
# again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${corner}_drc.rpt -verbose 1]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
# the router's first pass covers the whole die however few nets changed
# (about an hour of four threads at the top), so it runs only for nets left
# without wires
for { set attempt 1 } { $unrouted > 0 } { incr attempt } {
  if { ![catch { tee -variable route_log [list detailed_route {*}$route_args] } message] } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)} $route_log]
  if { $attempt == 3 || $pins eq "" } {
    utl::error FLW 942 "ECO detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    utl::warn FLW 943 "No access point on $pin, net [$net getName] is routed again."
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# nets named by the violations in the route's report (-output_drc), whose
# lines name their sources as net:NAME, iterm:INSTANCE/PIN and others; a
# pin gives its net, and sources of other kinds name no net
proc str_report_nets { block report } {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      set net NULL
      if { [string match net:* $source] } {
        set net [$block findNet [string range $source 4 end]]
      } elseif { [string match iterm:* $source] } {
        set iterm [$block findITerm [string range $source 6 end]]
        if { $iterm ne "NULL" } {
          set net [$iterm getNet]
        }
      }
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# the top's first ECO of the mended RTL ended with 104 violations after the
# router's 64 passes, 45 of them end-of-line keep-outs on one long net that
# slew repair had made and most of the rest among new hold buffers: the
# router repairs only around its violations and kept the wires it had laid.
# The nets that the report names lose their wires and are routed afresh
# from their guides, at most twice.
set violations [expr { $unrouted > 0 ? [drt::detailed_route_num_drvs] : 0 }]
for { set round 1 } { $violations > 0 && $round <= 2 } { incr round } {
  set nets [str_report_nets $block $::env(REPORTS_DIR)/eco_${corner}_drc.rpt]
  if { $nets eq "" } {
    break
  }
  utl::warn FLW 955 "ECO route left $violations violations: [llength $nets] nets they name are routed again ([join [lrange [lmap net $nets { $net getName }] 0 19] {, }][expr { [llength $nets] > 20 ? ", ..." : "" }])."
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}

if { $unrouted > 0 && [repair_antennas] } {
  detailed_route {*}$route_args
}
lassign [str_restore_rules $lifted] kept moved
utl::info FLW 1016 "Non-default rule put back: $kept nets keep their wires, [llength $moved] were routed again[expr { [llength $moved] ? " ([join $moved {, }])" : "" }]."
check_antennas -report_file $::env(REPORTS_DIR)/eco_${corner}_antennas.log
set violations [expr { $unrouted > 0 ? [drt::detailed_route_num_drvs] : 0 }]
if { $violations > 0 || ![design_is_routed] } {
  utl::error FLW 944 "ECO route left $violations violations or unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# the database is written before extraction, which drops the router's
# patch wires: written after it, the top's first complete ECO lost them,
# and sign-off's routing check found 8,232 minimum-area errors on M2 to M6
write_db $output
write_sdc -no_timestamp [file rootname $output].sdc

# timing on the parasitics of the new routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef
report_worst_slack -min
report_worst_slack -max
report_tns
set hold_after [sta::worst_slack -min]
set setup_after [sta::worst_slack -max]

if { $hold_after < 0 || $setup_after < 0 } {
  utl::warn FLW 945 "Timing is still missed after the ECO at $corner."
}
utl::info FLW 940 [format "ECO at %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps, %d cells added, %d resized, %d nets changed, %d routing violations." \
  $corner $hold_before $hold_after $setup_before $setup_after [llength $added] [llength $resized] [llength $touched] $violations]
