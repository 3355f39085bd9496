set constraints [file dirname [info script]]

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk drives the root mux and bypasses the ctl_clk divider
set_case_analysis 1 [get_ports test_mode]
# scan flops shift and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# the functional clocks reach nothing through the test muxes, so they are held still
set_case_analysis 0 [get_ports {core_clk rx*_clk}]

source $constraints/boundary.sdc

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

set inputs [get_ports -filter "direction == input" {core_rst_n sysref rx*_rst_n rx*_data* s_axi_* scan_in*}]
set_input_delay {*}$scan -max 1500 $inputs
set_input_delay {*}$scan -min 0 $inputs

set_output_delay {*}$scan -max 1500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
