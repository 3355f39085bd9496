set constraints [file dirname [info script]]
# the flow's first read is of a copy in its results folder, so the pieces are found
# beside the file that SDC_FILE names
if {![file exists $constraints/clocks.sdc]} { set constraints [file dirname $::env(SDC_FILE)] }

source $constraints/clocks.sdc

# test_mode and scan_en stay free here, so placement and the tree see both modes and hold
# repair covers the shift paths; the sign-off modes hold each one by case analysis
create_clock -name scan_clk -period 5000 -add [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# only scan_clk takes the test path of the receiver clock mux, or core_clk would time
# the whole receiver at 1 ns
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins *u_rx_clock_mux*u_mux/B1]

# scan_clk shares core_clk's port and the receiver tree with rx_clk but never runs with them
set_clock_groups -logically_exclusive -group [get_clocks {core_clk rx_clk}] -group [get_clocks scan_clk]

source $constraints/boundary.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# sign-off's extraction read hold on the RAM address and data outputs up to 11 ps worse than
# the flow's estimate, so repair aims 10 ps beyond their minimum budget here (an external
# hold of 130 ps where the budget gives 120)
set_output_delay {*}$core -min -130 $ram_inputs

# shift budgets that the functional ones do not cover: the scan chain, the test controls,
# the receiver reset, whose functional hold check is cut, and the lane input, which the
# functional budget times against rx_clk only while in shift the receiver flops take
# scan_clk through the test multiplexer
set scan [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_rst_n rx_data* test_mode scan_en}]
set_input_delay {*}$scan -max 1700 -add_delay $shift_inputs
set_input_delay {*}$scan -min -70 -add_delay $shift_inputs
# the receiver reset's synchronizer takes scan_clk through the rx clock multiplexer, 58 ps
# after the registers' mean, and repair aimed at the budget itself left removal 0.9 ps
# short at FF in sign-off's extraction: repair aims 15 ps beyond it here, as for scan_in
set_input_delay {*}$scan -min -85 -add_delay [get_ports rx_rst_n]
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
# routing took 17 ps of hold from scan_in[6] (-2.4 ps at FF in sign-off of the
# previous pass): repair aims 15 ps beyond the budget's external hold here too
set_input_delay {*}$scan -min -85 [get_ports scan_in*]
set_output_delay {*}$scan -max 2600 [get_ports scan_out*]
# the chains' last flops sit on gated leaves that arrive up to 30 ps before the registers'
# mean, and routing took 7.7 ps of the repair's 5 ps margin on scan_out[2] (-2.7 ps at FF
# in sign-off): repair aims 15 ps beyond the budget's external hold of 70 ps here
set_output_delay {*}$scan -min -85 [get_ports scan_out*]

# the control inputs, status and carrier outputs and the RAM inputs carry shift budgets
# as well: in shift the scan_clk mean also counts the receiver flops behind the test
# multiplexer, so it lies apart from core_clk's, and sign-off's shift mode found output
# hold 5.8 ps short at FF on cfg_busy when the flow timed these ports against core_clk
# alone. Hold again aims 15 ps beyond the budgets (the RAM inputs 10 ps, as above).
set control [get_ports {core_rst release cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$scan -max 500 -add_delay $control
set_input_delay {*}$scan -min -85 -add_delay $control
set_output_delay {*}$scan -max 1700 -add_delay [get_ports car_*]
set_output_delay {*}$scan -min -85 -add_delay [get_ports car_*]
set status [get_ports {lane_ready cfg_rdata* cfg_busy irq_lane}]
set_output_delay {*}$scan -max 500 -add_delay $status
set_output_delay {*}$scan -min -85 -add_delay $status
set_output_delay {*}$scan -max 150 -add_delay $ram_inputs
set_output_delay {*}$scan -min -130 -add_delay $ram_inputs
set ram_outputs [get_ports -filter "direction == input" {ovl_* dly_* spc_* out_*}]
set_input_delay {*}$scan -max 340 -add_delay $ram_outputs
set_input_delay {*}$scan -min 110 -add_delay $ram_outputs
