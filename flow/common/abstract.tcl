source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_GEOMETRY_TCL)

# write_timing_model counts a clock port's driving cell into every arc, so
# the views are written from constraints without one on the clock ports.
# The model sets its own input delays, and those with a reference pin are
# left out, because once scan_clk is deleted the search that follows the
# model aborts on them (ORD-2018).
set source [open $::env(RESULTS_DIR)/$::env(STAGE).sdc]
set text [read $source]
close $source
set clock_ports [regexp -all -inline {create_clock [^\n]*get_ports \{([^\}]+)\}} $text]
set clock_ports [lmap {match port} $clock_ports { set port }]
set lines {}
foreach line [split $text \n] {
  if { [regexp {^set_driving_cell .*get_ports \{([^\}]+)\}} $line -> port] && $port in $clock_ports } {
    continue
  }
  if { [string match {*-reference_pin*} $line] } {
    continue
  }
  lappend lines $line
}
set sdc $::env(STAGE)_abstract.sdc
set sink [open $::env(RESULTS_DIR)/$sdc w]
puts $sink [join $lines \n]
close $sink

load_design $::env(STAGE).odb $sdc
set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# a view has no modes, so it is written for the functional one. With the
# test inputs free, scan_clk reaches the receiver flops through the test
# multiplexer from core_clk, and the top would check rx_data against core_clk.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# scan_clk shares the core_clk port, and with two clocks on the port the
# model gives core_clk no clock tree path, so the top's tree would take the
# partition's core_clk pin as a register with no insertion delay
if { [llength [get_clocks -quiet scan_clk]] } {
  delete_clock [get_clocks scan_clk]
}

set corner $::env(CORNERS)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# write_timing_model takes each clock tree path from the sink that is latest
# (or earliest) with its own clock tree path added, but writes only the delay
# to that sink's pin. Where a partition's clock pin wins, the view leaves out
# the partition's tree, so the paths are written again from the latency
# report, which adds it. The report runs without derate, as the model does,
# and after the model, because a timing update ahead of write_timing_model
# raised every clock-to-output arc of the top's slow view by 38 ps.
unset_timing_derate
set tree_latency {}
foreach {match clock port} [regexp -all -inline {create_clock -name (\S+) [^\n]*get_ports \{([^\}]+)\}} $text] {
  if { $clock eq "scan_clk" } {
    continue
  }
  with_output_to_variable report \
    [list report_clock_latency -clocks $clock -include_internal_latency -digits 5]
  foreach line [split $report \n] {
    regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] } {
      dict set tree_latency $port $source_edge $sink_edge [list $early $late]
    }
  }
}

set lib $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
set channel [open $lib]
set lines [split [read $channel] \n]
close $channel
set pin {}
set rewritten {}
set result {}
foreach line $lines {
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
  if { [regexp {^\s*timing\(\)} $line] } {
    set sense {}
    set type {}
  }
  regexp {timing_sense : (\S+);} $line -> sense
  regexp {timing_type : (\S+);} $line -> type
  regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> sink_edge
  if { [regexp {^(\s*values\(")([^"]*)("\);)} $line -> head old tail]
       && [regexp {^(min|max)_clock_tree_path$} $type -> side] } {
    set source_edge $sink_edge
    if { $sense eq "negative_unate" } {
      set source_edge [expr { $sink_edge eq "rise" ? "fall" : "rise" }]
    }
    if { ![dict exists $tree_latency $pin $source_edge $sink_edge] } {
      utl::error FLW 908 "No clock latency for the $side $sink_edge clock tree path of $pin."
    }
    set new [lindex [dict get $tree_latency $pin $source_edge $sink_edge] [expr { $side eq "max" }]]
    set line $head$new$tail
    lappend rewritten "$pin $side $sink_edge $old to $new"
  }
  lappend result $line
}
set channel [open $lib w]
puts -nonewline $channel [join $result \n]
close $channel
utl::info FLW 909 "Clock tree paths at $corner: [join $rewritten {, }]."

# the partition owns its layers up to its outline, but the bloated
# obstructions stop at its last shape and leave the margin open to the top's
# grid, so each is widened to the whole outline.
if { $corner eq "slow" } {
  set lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  0 0 %g %g ;" [str_um [$die dx]] [str_um [$die dy]]]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs_start [string first "  OBS" $text]
  set obs [string range $text $obs_start end]
  regsub -all {RECT\s+0 0 [0-9.]+ [0-9.]+ ;} $obs $outline obs
  set channel [open $lef w]
  puts -nonewline $channel "[string range $text 0 [expr { $obs_start - 1 }]]$obs"
  close $channel
}
utl::info FLW 906 "Abstract of $::env(STAGE) at $corner written, clock ports without a driving cell: $clock_ports."
