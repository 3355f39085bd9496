source /opt/signoff/sdc.tcl

# lane input, against the rx_clk edge at the pin
set lane_input [get_ports rx_data*]
set_input_delay -clock rx_clk -max 3300 $lane_input
set_input_delay -clock rx_clk -min 200 $lane_input

set core [at_mean_arrival core_clk]

# control and status, from and to the top's lane stage
set control [get_ports {core_rst release cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 500 $control
set_input_delay {*}$core -min -70 $control

set status [get_ports {lane_ready cfg_rdata* cfg_busy irq_lane}]
set_output_delay {*}$core -max 500 $status
set_output_delay {*}$core -min -70 $status

# ram pins in the fan-out channel
set ram_inputs [get_ports -filter "direction == output" {ovl_* dly_* spc_* out_*}]
set_output_delay {*}$core -max 150 $ram_inputs
set_output_delay {*}$core -min -120 $ram_inputs

set ram_outputs [get_ports -filter "direction == input" {ovl_* dly_* spc_* out_*}]
set_input_delay {*}$core -max 340 $ram_outputs
set_input_delay {*}$core -min 120 $ram_outputs

# carrier output
set carrier [get_ports car_*]
set_output_delay {*}$core -max 620 $carrier
set_output_delay {*}$core -min -70 $carrier
