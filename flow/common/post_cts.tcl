if { [info exists ::env(STR_POST_CTS_TCL)] } {
  source $::env(STR_POST_CTS_TCL)
}

# port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before any repair
set_wire_rc -clock -layer $::env(STR_CLOCK_LAYER)
set ::clock_tree_built 1
source $::env(STR_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_tns
report_wns
report_worst_slack -min
