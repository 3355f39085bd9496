source $::env(SCRIPTS_DIR)/load.tcl

# slew misses that the timing ECO leaves on its own routing are mended by
# a faster threshold flavour of the driver. The flavours share one
# footprint, so no wire moves and the routing stays as it is.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(STR_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc str_slew_violators { } {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set before [str_slew_violators]
set swapped {}
foreach name $before {
  set pin [get_pins $name]
  if { [get_property $pin direction] ne "output" } {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  }
  set inst [$block findInst [get_property [get_cells -of_objects $pin] full_name]]
  set master [[$inst getMaster] getName]
  foreach {from to} {_R _L _L _SL} {
    if { [regsub "${from}\$" $master $to faster] } {
      set candidate [[ord::get_db] findMaster $faster]
      if { $candidate ne "NULL" && [$candidate getWidth] == [[$inst getMaster] getWidth] } {
        $inst swapMaster $candidate
        lappend swapped "[$inst getName] $master to $faster"
        break
      }
    }
  }
}
set after [str_slew_violators]
report_worst_slack -max
report_worst_slack -min

write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
if { [llength $after] } {
  utl::warn FLW 947 "Slew still missed at $::env(CORNERS) on [join $after {, }]."
}
utl::info FLW 946 "Threshold ECO at $::env(CORNERS): [llength $before] pins over the slew limit, [llength $swapped] drivers swapped ([join $swapped {; }]), [llength $after] left."
