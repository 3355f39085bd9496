source $::env(FLOW_GEOMETRY_TCL)
source $::env(SCAN_TCL)

str_scan_enable scan_en

# pin file
set block [ord::get_db_block]
set width [str_um [[$block getDieArea] dx]]
set height [str_um [[$block getDieArea] dy]]
set input [concat rx_clk rx_rst_n [str_ports rx_data*]]
set output [concat car_valid car_sym [str_ports car_i*] [str_ports car_q*]]
set zones [str_south_zones $width [llength $input] [llength $output]]
set narrow [concat core_clk core_rst release lane_ready cfg_valid cfg_write \
  [str_ports cfg_addr*] [str_ports cfg_wdata*] [str_ports cfg_rdata*] cfg_busy \
  irq_lane test_mode scan_en [str_ports scan_in*] [str_ports scan_out*]]

set pin_file $::env(RESULTS_DIR)/str_lane_pins.tcl
set channel [open $pin_file w]
str_pin_row $channel south M5 {*}[dict get $zones input] $input
foreach ram $::str_ram_order {
  str_pin_row $channel south M5 {*}[dict get $zones $ram] [str_ram_ports $ram]
}
str_pin_row $channel south M5 {*}[dict get $zones output] $output
str_pin_row $channel west M4 $::str_core_margin [expr { $height - $::str_core_margin }] $narrow
close $channel
source $pin_file

# every port must have a place, so a new port stops the flow here
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 903 "Port [$bterm getName] has no place in the pin plan."
  }
}
