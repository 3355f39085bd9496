source $::env(SCRIPTS_DIR)/synth.tcl

# each flop becomes its scan twin here, before any SDC is read, because
# rebuilding instances later drops them from the timing exceptions that name
# their pins. SE goes to scan_en here, so that this netlist works with
# scan_en low as the final one does; SI is stitched in the layout.
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  foreach drive {x1 x2 x3} {
    chtype -map DFFHQN${drive}_ASAP7_75t_$tag SDFH${drive}_ASAP7_75t_$tag
  }
}
set scan_list $::env(RESULTS_DIR)/1_2_scan_flops.txt
select -write $scan_list t:SDFH*
set channel [open $scan_list]
set scan_flops [split [string trim [read $channel]] \n]
close $channel
yosys cd $::env(DESIGN_NAME)
foreach entry $scan_flops {
  connect -port [string range $entry [expr { [string first / $entry] + 1 }] end] SE scan_en
}
yosys cd
puts "Scan enable: [llength $scan_flops] scan flip-flops on scan_en."
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args

# a hardened partition is linked by name and the netlist reader takes no
# parameters on a cell, so the black boxes lose their default parameters.
if { [env_var_exists_and_non_empty SYNTH_BLACKBOXES] } {
  set netlist $::env(RESULTS_DIR)/1_2_yosys.v
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "(\n\\s*$module) #\\(\n(?:\\s*\\.\\w+\\(\[^)\]*\\),?\n)*\\s*\\)" $text {\1} text
  }
  set channel [open $netlist w]
  puts -nonewline $channel $text
  close $channel
}
