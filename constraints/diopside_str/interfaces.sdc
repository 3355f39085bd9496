source /opt/signoff/sdc.tcl

# lane inputs, against each recovered clock at its pin
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock rx${lane}_clk -max 3200 [get_ports rx${lane}_data*]
    set_input_delay -clock rx${lane}_clk -min 300 [get_ports rx${lane}_data*]
}

set core [at_mean_arrival core_clk]

# carrier outputs and ctl_phase
set carrier [get_ports {car* ctl_phase}]
set_output_delay {*}$core -max 450 $carrier
set_output_delay {*}$core -min 0 $carrier

set_input_delay {*}$core -max 550 [get_ports sysref]
set_input_delay {*}$core -min 0 [get_ports sysref]

set ctl [at_mean_arrival ctl_clk]

# axi4-lite slave and interrupt
set axi_inputs [get_ports -filter "direction == input && name != s_axi_aresetn" s_axi_*]
set_input_delay {*}$ctl -max 1000 $axi_inputs
set_input_delay {*}$ctl -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_output_delay {*}$ctl -max 1000 $axi_outputs
set_output_delay {*}$ctl -min 0 $axi_outputs
