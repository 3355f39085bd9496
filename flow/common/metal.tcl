source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] keep_wires.tcl]

# the patch changes connections only, so no timing is loaded here; the
# changed paths are timed on the variant afterwards (metal_timing.tcl)
set start [clock seconds]
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set patch $::env(METAL_PATCH)
set check_only [expr { [info exists ::env(METAL_CHECK_ONLY)] && $::env(METAL_CHECK_ONLY) }]

# patch lines
set channel [open $patch]
set text [read $channel]
close $channel
set counts [dict create connect {3 3} disconnect {2 2} net {2 2} cut {4 100000}]
set commands {}
set number 0
foreach line [split $text \n] {
  incr number
  set where "[file tail $patch]:$number"
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if { ![llength $words] } {
    continue
  }
  set command [lindex $words 0]
  if { ![dict exists $counts $command] } {
    utl::error FLW 970 "$where: unknown command $command."
  }
  lassign [dict get $counts $command] least most
  if { [llength $words] < $least || [llength $words] > $most } {
    utl::error FLW 970 "$where: wrong number of fields for $command."
  }
  lappend commands [list $where {*}$words]
}

proc metal_is_supply { object } {
  return [expr { [$object getSigType] in {POWER GROUND} }]
}

proc metal_pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc metal_net_pins { net } {
  set pins [lmap iterm [$net getITerms] { metal_pin_name $iterm }]
  lappend pins {*}[lmap port [$net getBTerms] { $port getName }]
  return [lsort $pins]
}

proc metal_cell_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc metal_find_pin { where name } {
  set split [string last / $name]
  if { $split < 1 } {
    utl::error FLW 971 "$where: $name is not INSTANCE/PIN."
  }
  set inst_name [string range $name 0 [expr { $split - 1 }]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 972 "$where: no instance $inst_name."
  }
  set iterm [$inst findITerm [string range $name [expr { $split + 1 }] end]]
  if { $iterm eq "NULL" || [metal_is_supply $iterm] } {
    utl::error FLW 973 "$where: [[$inst getMaster] getName] has no signal pin [string range $name [expr { $split + 1 }] end]."
  }
  return $iterm
}

proc metal_find_net { where name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 974 "$where: no net $name."
  }
  if { [$net isSpecial] || [metal_is_supply $net] } {
    utl::error FLW 975 "$where: $name is a supply net."
  }
  return $net
}

proc metal_new_net { where name } {
  if { [[ord::get_db_block] findNet $name] ne "NULL" } {
    utl::error FLW 976 "$where: net $name already exists."
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# group of a spare cell, empty for any other cell
proc metal_group { inst } {
  if { [regexp {^spare_([^_]+)_[^_]+$} [$inst getName] -> group] } {
    return $group
  }
  return ""
}

# a spare's input is free while it is on its group's tie net, an output
# while it is open
proc metal_spare_free { iterm } {
  set group [metal_group [$iterm getInst]]
  set net [$iterm getNet]
  if { [$iterm isOutputSignal] } {
    return [expr { $net eq "NULL" }]
  }
  return [expr { $net ne "NULL" && [$net getName] in [list spare_${group}_one spare_${group}_zero] }]
}

# spares and their tie nets are dont_touch, and odb refuses to change
# their connections (ODB-0370), so the flag is lifted for the change alone
proc metal_rewire { iterm net } {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc metal_touch { net } {
  if { $net ne "NULL" } {
    dict set ::metal_touched [$net getName] $net
  }
}

# cells and connections before the change
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [metal_cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![metal_is_supply $net] } {
    dict set connections [$net getName] [metal_net_pins $net]
  }
}

if { !$check_only } {
  global_route -start_incremental
}

# the change
set ::metal_touched {}
set freed {}
set changes 0
foreach command $commands {
  set words [lassign $command where verb]
  switch -- $verb {
    net {
      metal_touch [metal_new_net $where [lindex $words 0]]
    }
    cut {
      set pins [lassign $words net_name new_name]
      set net [metal_find_net $where $net_name]
      set iterms {}
      foreach pin $pins {
        set iterm [metal_find_pin $where $pin]
        if { [metal_group [$iterm getInst]] ne "" } {
          utl::error FLW 977 "$where: $pin is a spare's pin, which only connect may join to a net."
        }
        if { [$iterm getNet] ne $net } {
          utl::error FLW 977 "$where: $pin is not on $net_name."
        }
        lappend iterms $iterm
      }
      set new [metal_new_net $where $new_name]
      foreach iterm $iterms {
        metal_rewire $iterm $new
        incr changes
      }
      metal_touch $net
      metal_touch $new
    }
    connect {
      lassign $words pin net_name
      set iterm [metal_find_pin $where $pin]
      set net [metal_find_net $where $net_name]
      if { [metal_group [$iterm getInst]] ne "" } {
        if { ![metal_spare_free $iterm] } {
          set used [$iterm getNet]
          utl::error FLW 978 "$where: $pin is already used, on net [expr { $used eq "NULL" ? "(none)" : [$used getName] }]."
        }
      } elseif { ![dict exists $freed $pin] || [$iterm getNet] ne "NULL" } {
        utl::error FLW 979 "$where: $pin is a pin of a cell that is not a spare, and the patch has not disconnected it."
      }
      if { [$iterm isOutputSignal] } {
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            utl::error FLW 980 "$where: $net_name is already driven by [metal_pin_name $other]."
          }
        }
        foreach port [$net getBTerms] {
          if { [$port getIoType] eq "INPUT" } {
            utl::error FLW 980 "$where: $net_name is already driven by port [$port getName]."
          }
        }
      }
      metal_touch [$iterm getNet]
      metal_rewire $iterm $net
      metal_touch $net
      dict unset freed $pin
      incr changes
    }
    disconnect {
      set pin [lindex $words 0]
      set iterm [metal_find_pin $where $pin]
      if { [metal_group [$iterm getInst]] ne "" } {
        utl::error FLW 981 "$where: $pin belongs to a spare, whose pins are connected, never disconnected."
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [metal_is_supply $net] } {
        utl::error FLW 982 "$where: $pin is not on a signal net."
      }
      metal_touch $net
      metal_rewire $iterm NULL
      dict set freed $pin $iterm
      incr changes
    }
  }
}

# every input that the patch freed is joined again, and every changed net
# has exactly one driver
foreach {pin iterm} $freed {
  if { [$iterm isInputSignal] } {
    utl::error FLW 983 "[file tail $patch]: $pin is left unconnected."
  }
}
foreach {name net} $::metal_touched {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [metal_pin_name $iterm]
    } elseif { [$iterm isInputSignal] } {
      lappend loads [metal_pin_name $iterm]
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "INPUT" } {
      lappend drivers [$port getName]
    } else {
      lappend loads [$port getName]
    }
  }
  if { [llength $drivers] > 1 } {
    utl::error FLW 984 "[file tail $patch]: $name has several drivers: [join $drivers {, }]."
  }
  if { ![llength $drivers] && [llength $loads] } {
    utl::error FLW 985 "[file tail $patch]: $name has loads and no driver."
  }
  if { ![llength $loads] } {
    utl::warn FLW 986 "$name drives nothing after the change."
  }
}

set nets [lsort [dict keys $::metal_touched]]
if { $check_only } {
  utl::info FLW 987 "Patch [file tail $patch] reads cleanly: $changes connections on [llength $nets] nets ([join $nets {, }])."
  exit
}

# wires of every net whose pins changed
set destroyed 0
foreach net [dict values $::metal_touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 988 "$changes connections changed on [llength $nets] nets, $destroyed wires destroyed."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt

# the clock nets' released wires are kept through the route (keep_wires.tcl)
set lifted [str_lift_rules $block $::metal_touched]
utl::info FLW 1013 "Non-default rule lifted from [llength $lifted] untouched nets for the route."

# the router can stop with DRT-1231 on a pin of a net that the patch did
# not touch. That net loses its wires too and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/metal_drc.rpt -drc_report_iter_step 1 -verbose 1]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![metal_is_supply $net] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
set rerouted {}
for { set attempt 1 } { $unrouted > 0 } { incr attempt } {
  if { ![catch { tee -variable route_log [list detailed_route {*}$route_args] } message] } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)} $route_log]
  if { $attempt == 3 || $pins eq "" } {
    utl::error FLW 989 "Detailed route of the metal change failed: $message"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    utl::warn FLW 990 "No access point on $pin, net [$net getName] is routed again."
    lappend rerouted [$net getName]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

lassign [str_restore_rules $lifted] kept moved
utl::info FLW 1014 "Non-default rule put back: $kept nets keep their released wires, [llength $moved] were rerouted[expr { [llength $moved] ? " ([join $moved {, }])" : "" }]."

# no diodes are inserted, since they would be new cells; the kit has no
# antenna rules and the check is kept for its report
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log
set violations [expr { $unrouted > 0 ? [drt::detailed_route_num_drvs] : 0 }]
if { $violations > 0 || ![design_is_routed] } {
  utl::error FLW 991 "Metal change left $violations routing violations or unrouted nets."
}

# no cell added, removed, moved, flipped or resized, and no other net
# joined or split
set differ {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    lappend differ "$name added"
  } elseif { [dict get $cells $name] ne [metal_cell_state $inst] } {
    lappend differ "$name was [dict get $cells $name], is [metal_cell_state $inst]"
  }
}
foreach name [dict keys $cells] {
  if { [$block findInst $name] eq "NULL" } {
    lappend differ "$name removed"
  }
}
if { [llength $differ] } {
  utl::error FLW 992 "The metal change altered cells: [join [lrange $differ 0 9] {; }]."
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [metal_is_supply $net] || [dict exists $::metal_touched $name] } {
    continue
  }
  if { ![dict exists $connections $name] || [dict get $connections $name] ne [metal_net_pins $net] } {
    utl::error FLW 993 "Net $name changed pins outside the patch."
  }
}

# the database is written before anything extracts, which drops the
# router's patch wires
write_db [file join $::env(RESULTS_DIR) $::env(METAL_OUTPUT)]

# pins on the changed nets, for the timing sessions
set channel [open [file join $::env(RESULTS_DIR) metal_pins.txt] w]
foreach net [dict values $::metal_touched] {
  foreach iterm [$net getITerms] {
    puts $channel [metal_pin_name $iterm]
  }
}
close $channel

utl::info FLW 994 [format "Metal change %s: %d connections on %d nets, %d nets routed again after DRT-1231, %d cells (none added, moved or removed), %d routing violations, %d s." \
  [file tail $patch] $changes [llength $nets] [llength [lsort -unique $rerouted]] [dict size $cells] $violations [expr { [clock seconds] - $start }]]
