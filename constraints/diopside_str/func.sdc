set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# core_clk drives the root mux, and the ctl_clk divider is in use
set_case_analysis 0 [get_ports test_mode]
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan flops keep their SI checks while scan_en is low, so the scan input is held to keep
# it out of functional timing; shift mode times it
set_case_analysis 0 [get_ports scan_in*]
# the scan clock reaches nothing while test_mode is low
set_case_analysis 0 [get_ports scan_clk]

source $constraints/boundary.sdc
source $constraints/interfaces.sdc
source $constraints/resets.sdc

# scan output, from the top's chain flops beside the test pins, timed like a carrier output
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
