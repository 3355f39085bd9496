source $::env(SCAN_TCL)
source [file dirname $::env(SCAN_TCL)]/scan_reorder.tcl
source [file join [file dirname $::env(SCAN_TCL)] clock_balance.tcl]

# receiver clock: whole buffers ahead of the registers' branch until their
# mean arrival meets that of the flops behind the receiver's clock gates
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach split $::str_rx_split {
  lassign $split registers_buffer gates_net
  set gated {}
  set nets [list [$block findNet $gates_net]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # the tree's dummy loads leave their outputs unconnected
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|ICG)} $master] } {
        set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
        lappend nets [$output getNet]
      } elseif { [[$inst getMaster] isSequential] } {
        lappend gated [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set plain {}
  set nets [list [[[$block findInst $registers_buffer] findITerm Y] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # the tree's dummy loads leave their outputs unconnected
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [[$inst getMaster] isSequential] } {
        lappend plain [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set head [list [[$block findInst $registers_buffer] findITerm A]]
  set step 18.0
  for { set round 0 } { $round < 12 } { incr round } {
    report_worst_slack -max
    set offset [expr { [str_mean_arrival $gated rx_clk] - [str_mean_arrival $plain rx_clk] }]
    if { $offset < $step / 2 } {
      break
    }
    set head [list [str_delay_ahead $head ${registers_buffer}_delay_$round]]
    estimate_parasitics -placement
  }
  utl::info FLW 950 [format "Receiver clock: %d delay buffers ahead of %d registers, %.1f ps behind %d gated flops." \
    $round [llength $plain] $offset [llength $gated]]
}

# core clock: a gate whose flops arrive more than half a buffer stage after
# the registers' tree's latest flop leaves its leaf of the gates' tree for a
# buffer of its own beside the leaf's driver. The buffer's entry gate, whose
# 49 flops lie some 30 um below its leaf, arrived 20 ps after every other
# register in the sign-off extraction, 271.5 ps inside the partition against
# the specification's share of 265 ps; a buffer of its own on the first
# level took 32 ps off its flops at placement.
set registers_net [[[$block findInst clkbuf_core_registers] findITerm Y] getNet]
set gates_net [[[$block findInst clkbuf_core_gates] findITerm Y] getNet]
estimate_parasitics -placement
report_worst_slack -max
set registers_latest [str_latest_arrival [lindex [str_clock_loads $registers_net 0] 0]]
set rehung 0
set gated_latest 0.0
foreach gate [lindex [str_clock_loads $gates_net 0] 1] {
  set clock_pin [$gate findITerm CLK]
  set flops [lindex [str_clock_loads [[$gate findITerm GCLK] getNet] 1] 0]
  if { ![llength $flops] } {
    continue
  }
  set latest [str_latest_arrival $flops]
  set leaf [[str_driver [$clock_pin getNet]] getInst]
  if { $latest > $registers_latest + 10.0 && [string match BUF* [[$leaf getMaster] getName]]
       && [[$leaf findITerm A] getNet] != $gates_net } {
    $clock_pin connect [[$leaf findITerm A] getNet]
    str_delay_ahead [list $clock_pin] clkbuf_gate_ahead_$rehung
    utl::info FLW 923 [format "Core clock: gate %s (%d flops, latest %.1f ps) moved to a buffer of its own." \
      [$gate getName] [llength $flops] $latest]
    incr rehung
  }
}
estimate_parasitics -placement
report_worst_slack -max
foreach gate [lindex [str_clock_loads $gates_net 0] 1] {
  set flops [lindex [str_clock_loads [[$gate findITerm GCLK] getNet] 1] 0]
  if { [llength $flops] } {
    set gated_latest [expr { max($gated_latest, [str_latest_arrival $flops]) }]
  }
}
utl::info FLW 924 [format "Core clock: %d gates moved; latest gated flop %.1f ps, latest register %.1f ps." \
  $rehung $gated_latest $registers_latest]

# the chains shift on scan_clk, which the tree step deleted: it is made again
# for the measurement only, and the constraints read after this hook bring
# it back with the rest
create_clock -name scan_clk -period 5000 -add [get_ports core_clk]
set_propagated_clock [get_clocks scan_clk]

# current chains
set block [ord::get_db_block]
set core_root [str_net_root [[$block findBTerm core_clk] getNet]]
set scan_outs [str_ports_of_bus scan_out]
set chains {}
foreach scan_in [str_ports_of_bus scan_in] scan_out $scan_outs {
  lappend chains [list $scan_in $scan_out [str_scan_walk [$scan_in getNet] $scan_out $scan_outs]]
}
set arrivals [str_scan_arrivals scan_clk [concat {*}[lmap chain $chains { lindex $chain 2 }]]]

# a link may step to a later leaf by this much, in ps. Links between flops
# on one leaf differ by a few ps of leaf wire and are not held to it.
set tolerance 3

# order each chain by clock leaf and link it again
str_scan_reorder $chains $arrivals $core_root $tolerance

delete_clock [get_clocks scan_clk]
