source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_INPUT) 3_place.sdc
source $::env(SPARE_PADDING_TCL)

set ::clock_tree_built 1
source $::env(STR_SDC_FILE)
set_wire_rc -clock -layer $::env(STR_CLOCK_LAYER)
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
utl::info FLW 920 "Hold repaired at $::env(CORNERS) into $::env(HOLD_OUTPUT)."
