source $::env(SCRIPTS_DIR)/load.tcl

# worst setup and hold through each pin of the nets that a metal change
# touched, on one database at one corner, as the flow times it
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
source $::env(STR_SDC_FILE)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
set tag $::env(TIMING_TAG)

# each pin's worst slack is the pin's own slack property, which is the
# worst of the paths through it and needs no path search. At the top a
# find_timing_paths -through a register's data input or a gate's pin
# did not end in 30 to 40 minutes, where the property takes no time.
proc metal_is_register_input { pin } {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  return [expr { $iterm ne "" && $iterm ne "NULL" && [$iterm isInputSignal]
                 && [[[$iterm getInst] getMaster] isSequential] }]
}

proc metal_worst { pin delay } {
  set slack [get_property $pin [expr { $delay eq "max" ? "slack_max" : "slack_min" }]]
  if { $slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20 } {
    return ""
  }
  set where [expr { [metal_is_register_input $pin] ? "at" : "through" }]
  return [list $slack "$where [get_full_name $pin]"]
}

set channel [open $::env(TIMING_PINS)]
set names [lsort -unique [split [string trim [read $channel]] \n]]
close $channel

# slacks in the kit's time unit, ps; a pin with no path (a tied spare
# input) gets none
set rows {}
set worst_setup ""
set worst_hold ""
foreach name $names {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    utl::error FLW 995 "Pin $name of the changed nets is not in $::env(TIMING_DB)."
  }
  set row [list $name]
  foreach delay {max min} {
    set worst [metal_worst $pin $delay]
    if { $worst eq "" } {
      lappend row none
      continue
    }
    set slack [lindex $worst 0]
    lappend row [format %.1f $slack]
    set kind [expr { $delay eq "max" ? "worst_setup" : "worst_hold" }]
    if { [set $kind] eq "" || $slack < [lindex [set $kind] 0] } {
      set $kind [list $slack $name [lindex $worst 1]]
    }
  }
  lappend rows $row
}

set output [file join $::env(REPORTS_DIR) metal_timing_${tag}_$corner.txt]
set channel [open $output w]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# against the same pins before the change
if { [info exists ::env(TIMING_BEFORE)] } {
  set before_file [file join $::env(REPORTS_DIR) metal_timing_$::env(TIMING_BEFORE)_$corner.txt]
  set channel [open $before_file]
  set before {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set before [lindex [split $line \t] 0] [lrange [split $line \t] 1 2]
  }
  close $channel
  puts [format "%-60s %21s %21s" pin "setup before, after" "hold before, after"]
  foreach row $rows {
    lassign $row name setup hold
    set setup_before -
    set hold_before -
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] setup_before hold_before
    }
    puts [format "%-60s %10s %10s %10s %10s" $name $setup_before $setup $hold_before $hold]
  }
}

# the changed paths in full, to each register input on the changed nets
foreach name $names {
  set pin [sta::find_pin $name]
  if { [metal_is_register_input $pin] && [llength [metal_worst $pin max]] } {
    foreach delay {max min} {
      report_checks -to $pin -path_delay $delay -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1
    }
  }
}

proc metal_describe { worst } {
  if { $worst eq "" } {
    return none
  }
  return [format "%.1f ps %s" [lindex $worst 0] [lindex $worst 2]]
}
foreach {kind check} {worst_setup setup worst_hold hold} {
  if { [set $kind] ne "" && [lindex [set $kind] 0] < 0 } {
    utl::warn FLW 997 "The change misses $check at $corner through [lindex [set $kind] 1]."
  }
}
utl::info FLW 996 "Changed paths $tag at $corner, [llength $rows] pins: setup [metal_describe $worst_setup], hold [metal_describe $worst_hold]."
