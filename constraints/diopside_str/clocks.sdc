create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ctl_clk is defined on the clock mux after the divider flop, not on the flop itself, which
# the tree builder cannot take as a clock root
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_pins *u_ctl_clock_mux*u_mux/Y]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rx${lane}_clk -period 8000 [get_ports rx${lane}_clk]
    set_clock_uncertainty -setup 240 [get_clocks rx${lane}_clk]
    set_clock_uncertainty -hold 10 [get_clocks rx${lane}_clk]
}
