source $::env(FLOW_GEOMETRY_TCL)

# scan_clk shares the core_clk port, and a second clock on one pin stops the
# tree builder (CTS-0114). It is removed here, and the constraints read again
# after the tree bring it back for the repairs.
delete_clock [get_clocks scan_clk]

# gated clocks
# with the gates on the register tree's leaves a gated flop arrived a gate
# and a two-level subtree (about 85 ps) after its neighbours, and the tree
# builder delayed the 3,900 other registers by 110 ps to match. A gate of up
# to 12 flops is sized to drive them itself, and the gates get a tree of
# their own from the pin, three levels where the registers take five. The
# buffer's entry gates of 49 flops drive one buffer among them each. On
# their own they gave 126 ps of clock slew at TT, and with the builder's
# subtree their flops arrived 50 ps after the rest. The coefficient words'
# gates of 16 flops, spread over up to 43 um, gave 65 ps at TT on their
# own, so they drive a buffer too. The rx tree's test
# multiplexer gets a buffer of its own at the pin, so that in shift the rx
# registers do not start a register tree's delay behind the core ones.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set direct {}
set rx_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] != $port_net } {
    lappend rx_gates [$inst findITerm CLK]
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  lappend direct [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
  if { [llength $loads] <= 12 } {
    continue
  }

  # a larger gate drives one buffer among its flops
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set name clkbuf_gate_[llength $direct]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2) }] \
    [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2) }]
  $buffer setPlacementStatus PLACED
  lappend direct [get_nets -of_objects [get_pins $name/Y]]
}

set port [$block findBTerm core_clk]
set pin [[lindex [$port getBPins] 0] getBBox]
proc str_root_buffer { name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# the pin's net keeps only buffers beside the pin, or the builder puts two
# stages on it to reach the test multiplexer
set sinks [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
set x [expr { [$pin xMax] + [str_dbu 1.5] }]
set registers [str_root_buffer clkbuf_core_registers $port_net $x [$pin yMin]]
set gates [str_root_buffer clkbuf_core_gates $port_net $x [$pin yMin]]
set test [str_root_buffer clkbuf_core_test $port_net $x [$pin yMin]]
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if { [string match ICG* [$master getName]] } {
    $iterm connect $gates
  } elseif { [$master isSequential] } {
    $iterm connect $registers
  } else {
    $iterm connect $test
  }
}
# the receiver tree's gates start from a buffer beside the test multiplexer
# that drives the receiver tree, and its registers from another there: on
# the tree's leaves, the gate and the buffer behind it made the gated flops
# arrive 100 ps after the others, against the receiver clock's skew of
# 80 ps. After the tree, whole buffers go ahead of the registers' branch
# until the two meet (post_cts.tcl).
set ::str_rx_split {}
foreach rx_net [lsort -unique [lmap iterm $rx_gates { $iterm getNet }]] {
  set driver [$rx_net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set sinks [lmap iterm [$rx_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set name [string map {. _ [ _ ] _} [$rx_net getName]]
  set gates_net [str_root_buffer clkbuf_${name}_gates $rx_net $x $y]
  set registers_net [str_root_buffer clkbuf_${name}_registers $rx_net $x $y]
  lappend ::str_rx_split [list clkbuf_${name}_registers [$gates_net getName]]
  foreach iterm $sinks {
    if { [lsearch -exact $rx_gates $iterm] >= 0 } {
      $iterm connect $gates_net
    } else {
      $iterm connect $registers_net
    }
  }
}
set_cts_config -skip_nets $direct
detailed_placement
utl::info FLW 948 "Core clock: [llength $direct] gated nets driven without a tree, registers and gates on trees of their own."
