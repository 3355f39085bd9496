# core reset into its synchronizer on core_clk. each reset input is asynchronous, so its
# delay of zero only keeps the port constrained and the bound is what times it
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]

# axi reset into its synchronizer on ctl_clk
set_input_delay -clock ctl_clk 0 [get_ports s_axi_aresetn]
set_max_delay 1500 -ignore_clock_latency -from [get_ports s_axi_aresetn] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_ports s_axi_aresetn] -to [get_clocks ctl_clk]

# lane resets, synchronized inside each partition
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock rx${lane}_clk 0 [get_ports rx${lane}_rst_n]
    set_max_delay 1500 -ignore_clock_latency -from [get_ports rx${lane}_rst_n] -to [get_clocks rx${lane}_clk]
    set_false_path -hold -from [get_ports rx${lane}_rst_n] -to [get_clocks rx${lane}_clk]
}
