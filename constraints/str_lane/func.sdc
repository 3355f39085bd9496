set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# receiver tree on rx_clk
set_case_analysis 0 [get_ports test_mode]
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan flops keep their SI checks while scan_en is low, so the scan input is held to keep
# it out of functional timing; shift mode times it
set_case_analysis 0 [get_ports scan_in*]

source $constraints/boundary.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# scan output, to the next lane or the top's chain flops within a core cycle
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min -70 [get_ports scan_out*]
