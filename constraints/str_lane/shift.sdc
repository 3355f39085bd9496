set constraints [file dirname [info script]]

# the top sends its scan clock down core_clk, and the receiver tree follows it
create_clock -name scan_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# receiver tree fed from core_clk
set_case_analysis 1 [get_ports test_mode]
# scan flops shift and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# the receiver's own clock reaches nothing through the test mux, so it is held still
set_case_analysis 0 [get_ports rx_clk]

source $constraints/boundary.sdc

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chain, from the block pin or the previous lane and on to the next
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min -70 [get_ports scan_in*]
set_output_delay {*}$scan -max 2600 [get_ports scan_out*]
set_output_delay {*}$scan -min -70 [get_ports scan_out*]

# ports wired straight to block pins
set from_pins [get_ports {rx_rst_n rx_data*}]
set_input_delay {*}$scan -max 1700 $from_pins
set_input_delay {*}$scan -min -70 $from_pins
set_output_delay {*}$scan -max 1700 [get_ports car_*]
set_output_delay {*}$scan -min -70 [get_ports car_*]

# control, status and ram pins keep their functional budgets
set control [get_ports {core_rst release cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$scan -max 500 $control
set_input_delay {*}$scan -min -70 $control

set status [get_ports {lane_ready cfg_rdata* cfg_busy irq_lane}]
set_output_delay {*}$scan -max 500 $status
set_output_delay {*}$scan -min -70 $status

set ram_inputs [get_ports -filter "direction == output" {ovl_* dly_* spc_* out_*}]
set_output_delay {*}$scan -max 150 $ram_inputs
set_output_delay {*}$scan -min -120 $ram_inputs

set ram_outputs [get_ports -filter "direction == input" {ovl_* dly_* spc_* out_*}]
set_input_delay {*}$scan -max 340 $ram_outputs
set_input_delay {*}$scan -min 120 $ram_outputs
