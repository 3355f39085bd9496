create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period 8000 [get_ports rx_clk]
set_clock_uncertainty -setup 240 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]
