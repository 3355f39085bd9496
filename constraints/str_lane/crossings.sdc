# synchronizer flops are found by instance name and kept only if clocked by the capturing
# clock, because synthesis may name the source register after the synchronizer's input
# port and that register's own paths must keep their checks. an empty list would turn an
# exception into one on every path from the launching clock, so it stops the read
proc pins_on_clock {clock pins} {
    set found {}
    foreach pin $pins {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
        if {$clock in [lmap one [get_property $clock_pin clocks] { get_name $one }]} { lappend found $pin }
    }
    if {![llength $found]} { error "no register pin on $clock among the [llength $pins] given" }
    return $found
}

# write pointer: the Gray bus gets well under a core cycle, so its bits land within one edge
set pointer_sync [pins_on_clock core_clk [get_pins *u_pointer_sync*/D]]
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk] -to $pointer_sync
set_false_path -hold -from [get_clocks rx_clk] -to $pointer_sync

# lock levels and event toggles: bits synchronized one by one, bounded to a core cycle
set status_sync [pins_on_clock core_clk [get_pins {*u_event_sync*/D *u_lock_sync*/D}]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to $status_sync
set_false_path -hold -from [get_clocks rx_clk] -to $status_sync

# entry data: held since its write, and selected by the read pointer only after the Gray
# pointer has shown it, so the capture needs no synchronizer, only this bound
set entry_capture [get_cells -of_objects [get_fanout -from [get_pins *u_entry_gate*/GCLK] -flat -endpoints_only]]
set entry_data [pins_on_clock core_clk [get_pins -of_objects $entry_capture -filter "lib_pin_name == D"]]
set_max_delay 1500 -ignore_clock_latency -from [get_clocks rx_clk] -to $entry_data
set_false_path -hold -from [get_clocks rx_clk] -to $entry_data

# reset handshake: rx states into the core reset synchronizers, and the core write enable
# into the write-side one, each through an asynchronous clear
set core_clears [pins_on_clock core_clk [get_pins */RESETN]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to $core_clears
set_false_path -hold -from [get_clocks rx_clk] -to $core_clears
set rx_clears [pins_on_clock rx_clk [get_pins */RESETN]]
set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clears
set_false_path -hold -from [get_clocks core_clk] -to $rx_clears

# receiver reset from the PHY: asynchronous, so its delay of zero only keeps the port
# constrained and the bound below is what times it
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay 1500 -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_clocks rx_clk]
set_false_path -hold -from [get_ports rx_rst_n] -to [get_clocks rx_clk]
