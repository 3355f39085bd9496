source $::env(SCAN_TCL)
source [file join [file dirname $::env(SCAN_TCL)] clock_balance.tcl]

# sites for the clock buffers placed here
# each goes to the nearest site that stands a strap pitch inside its row
# segment and clear of the buffers already placed. Legalised where they
# were put, a trunk node and a repeater stood on one spot at the west end
# of a row segment beside a RAM's halo, fed along the rails from one side
# only, and drew 1.26% static drop (limit 1.0%); nine buffers stacked at
# one node drew 0.64% with straps on both sides.
set ::str_row_segments {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend ::str_row_segments [list [$box yMin] [$box xMin] [$box xMax] [$row getSite]]
}
set ::str_clock_sites {}
proc str_clock_site { master x y } {
  set width [$master getWidth]
  set separation_x [str_dbu 3.0]
  set separation_y [str_dbu 0.6]
  foreach margin [list [str_dbu 5.4] [str_dbu 2.0] 0] {
    set best {}
    set best_cost {}
    foreach segment $::str_row_segments {
      lassign $segment row_y row_x0 row_x1 site
      if { abs($row_y - $y) > [str_dbu 4.0] } {
        continue
      }
      set low [expr { $row_x0 + $margin }]
      set high [expr { $row_x1 - $margin - $width }]
      if { $low > $high } {
        continue
      }
      set pitch [$site getWidth]
      for { set k 0 } { $k < 40 } { incr k } {
        foreach sign {1 -1} {
          set cx [expr { min(max($x + $sign * $k * [str_dbu 1.08], $low), $high) }]
          set cx [expr { $row_x0 + int(ceil(($cx - $row_x0) / double($pitch))) * $pitch }]
          if { $cx > $high } {
            continue
          }
          set clear 1
          foreach taken $::str_clock_sites {
            if { abs([lindex $taken 0] - $cx) < $separation_x && abs([lindex $taken 1] - $row_y) < $separation_y } {
              set clear 0
              break
            }
          }
          if { !$clear } {
            continue
          }
          set cost [expr { abs($cx - $x) + abs($row_y - $y) }]
          if { $best_cost eq "" || $cost < $best_cost } {
            set best [list $cx $row_y]
            set best_cost $cost
          }
        }
      }
    }
    if { $best ne "" } {
      lappend ::str_clock_sites $best
      return $best
    }
  }
  utl::error FLW 922 "No site for a clock buffer near ([str_um $x], [str_um $y])."
}

# partition clock trunk
# a balanced binary tree over the eight core_clk pins along the partitions'
# south edge, each node midway between its pins, a repeater on every span
# over 130 um and a buffer of its own beside each pin, up the channel at the
# middle of the partition's west edge
proc str_trunk_buffer { input x y } {
  set block [ord::get_db_block]
  set index [incr ::str_trunk_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_trunk_$index]
  set net [odb::dbNet_create $block clknet_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[str_clock_site [$buffer getMaster] [expr { round($x) }] [expr { round($y) }]]
  $buffer setPlacementStatus PLACED
  lappend ::str_trunk_nets $net
  return $net
}

proc str_trunk_node { pins input from_x from_y y } {
  set xs [lmap pin $pins { [$pin getBBox] xMin }]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]

  # a pin's own buffer stands in the channel beside it
  if { [llength $pins] == 1 } {
    set box [[lindex $pins 0] getBBox]
    set x [expr { [$box xMin] - [str_dbu 2.0] }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set span [str_um [expr { abs($x - $from_x) + abs($y - $from_y) }]]
  set repeaters [expr { int($span / 130) }]
  for { set k 1 } { $k <= $repeaters } { incr k } {
    set share [expr { double($k) / ($repeaters + 1) }]
    set input [str_trunk_buffer $input [expr { $from_x + $share * ($x - $from_x) }] \
      [expr { $from_y + $share * ($y - $from_y) }]]
  }
  set net [str_trunk_buffer $input $x $y]
  if { [llength $pins] == 1 } {
    [lindex $pins 0] connect $net
    return
  }
  set half [expr { [llength $pins] / 2 }]
  str_trunk_node [lrange $pins 0 [expr { $half - 1 }]] $net $x $y $y
  str_trunk_node [lrange $pins $half end] $net $x $y $y
}

set block [ord::get_db_block]
set ::str_trunk_count 0
set ::str_trunk_nets {}
set mux [$block findInst u_core_clock_mux.u_mux]
$mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
lassign [$mux getLocation] mux_x mux_y
set pins [lsort -integer -index 1 [lmap pin $::str_trunk_pins { list $pin [[$pin getBBox] xMin] }]]
set pins [lmap pin $pins { lindex $pin 0 }]
set trunk_y [expr { [[[lindex [str_lanes] 0] getBBox] yMin] - [str_dbu 3] }]

# the multiplexer drives only a buffer beside it: driving the climb from
# the band to the trunk itself took 64 ps
set root [str_trunk_buffer $::str_trunk_root $mux_x $mux_y]
str_trunk_node $pins $root $mux_x $mux_y $trunk_y
create_ndr -name clock_trunk \
  -spacing { M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064 } \
  -width { M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 }
foreach net $::str_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 915 "Partition clock trunk: $::str_trunk_count buffers for [llength $pins] core_clk pins."

# RAM clocks
# each lane's RAMs hang on a distribution buffer of their own in the band
# under the middle of the lane's macros, fed from the trunk two nodes ahead
# of the lane's pin buffer through a delay line that is set below to the
# partition's registers, and each RAM on a driver of its own beneath it.
# Fed beside the pin, one driver for the lane's eight clock pins (25 fF
# each) arrived up to 70 ps after the partition's registers once its own
# tree was cut. On register-tree leaves the RAMs arrived 20 to 250 ps after
# the lane's registers, and a driver legalised into the channel between two
# RAMs, where only the row rails reach, drew 3.4% static IR drop.
proc str_clock_buffer { master name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[str_clock_site [$buffer getMaster] [expr { round($x) }] [expr { round($y) }]]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# the taps at a trunk node hang on one buffer of their own beside it. Eight
# taps on the node's input (18 fF of pins) made that stage 43 to 49 ps at SS
# and put the partitions' pins 309 to 338 ps after the block pin (share 300).
set ::str_tap_roots [dict create]
proc str_tap_net { node } {
  set name [$node getName]
  if { ![dict exists $::str_tap_roots $name] } {
    lassign [str_clock_buffer BUFx16f_ASAP7_75t_L clkbuf_tap_root_[dict size $::str_tap_roots] \
      [[$node findITerm A] getNet] {*}[$node getLocation]] - net
    dict set ::str_tap_roots $name $net
  }
  return [dict get $::str_tap_roots $name]
}

set block [ord::get_db_block]
set ::str_ram_drivers {}
foreach lane [str_lanes] {
  set index [string range [$lane getName] 6 end]
  set groups {}
  foreach group $::str_extra_leaves {
    set ram [$block findInst [lindex $group 0]]
    if { [lindex [str_ram_owner $ram] 0] eq $lane } {
      lappend groups [list $ram [lindex $group 2]]
    }
  }
  set boxes [lmap group $groups { [lindex $group 0] getBBox }]
  set x [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2 }]
  set y [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - [str_dbu 2.0] }]

  # a buffer at the node takes the long way down to the band off the trunk,
  # whose nets otherwise carried it and reached the partitions 24 ps later
  set leaf [[str_driver [[$lane findITerm core_clk] getNet]] getInst]
  set parent [[str_driver [[$leaf findITerm A] getNet]] getInst]
  set node [[str_driver [[$parent findITerm A] getNet]] getInst]
  lassign [str_clock_buffer BUFx16f_ASAP7_75t_L clkbuf_ram_tap_$index [str_tap_net $node] \
    {*}[$node getLocation]] - tap
  lassign [str_clock_buffer BUFx16f_ASAP7_75t_L clkbuf_ram_$index $tap $x $y] driver net

  set pins {}
  foreach group $groups {
    lassign $group ram iterms
    set box [$ram getBBox]
    lassign [str_clock_buffer BUFx12f_ASAP7_75t_L clkbuf_ram_${index}_[lsearch $groups $group] $net \
      [expr { [$box xMin] - [str_dbu 1.0] }] [expr { [$box yMin] - [str_dbu 2.0] }]] - own
    foreach iterm $iterms {
      $iterm connect $own
      lappend pins [get_pins [$ram getName]/[[$iterm getMTerm] getName]]
    }
  }
  lappend ::str_ram_drivers [list $lane $driver $pins]
}
global_connect
utl::info FLW 912 "[llength $::str_ram_drivers] RAM clock trees on the partition trunk, a driver for each RAM."

# each lane's rx clock runs from its pin among the 1 GHz RAM and carrier
# wires, so its nets get double spacing
create_ndr -name rx_clock \
  -spacing { M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064 } \
  -width { M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 }
set ruled 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^rx[0-7]_clk$} [$bterm getName]] } {
    continue
  }
  set nets [list [$bterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    assign_ndr -ndr rx_clock -net [$net getName]
    incr ruled
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
utl::info FLW 913 "Double spacing on $ruled rx clock nets."

# trunk against the register tree
# the partitions' registers sit their internal latency behind the pin, so
# whole buffers go ahead of the trunk or of the register tree until the mean
# arrival of the partitions' registers meets that of the top's registers
proc str_lane_internal_latency { } {
  foreach file $::env(SLOW_LIB_FILES) {
    if { [string match *str_lane_slow.lib $file] } {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set start [string first {pin("core_clk")} $text]
      set values {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first $type $text $start]
        regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
        lappend values $value
      }
      return [expr { ([lindex $values 0] + [lindex $values 1]) / 2 }]
    }
  }
  utl::error FLW 916 "No slow view of str_lane in SLOW_LIB_FILES."
}

# top registers under each partition
# each group's buffer is fed from a tap beside the trunk node two levels
# above that partition's pin buffer, as the RAMs are, and the builder's tree
# above the group buffers, with the delay buffers that it put there, is
# taken away
set internal [str_lane_internal_latency]
foreach group $::str_band_groups {
  lassign $group lane name
  set index [lsearch -exact [str_lanes] $lane]
  set leaf [[str_driver [[$lane findITerm core_clk] getNet]] getInst]
  set parent [[str_driver [[$leaf findITerm A] getNet]] getInst]
  set node [[str_driver [[$parent findITerm A] getNet]] getInst]
  lassign [str_clock_buffer BUFx16f_ASAP7_75t_L clkbuf_band_tap_$index [str_tap_net $node] \
    {*}[$node getLocation]] - tap
  [[$block findInst $name] findITerm A] connect $tap
}

# spare flops under a partition with no top registers leave the tree of
# the group they joined for the builder (cts.tcl) for a buffer of their own
# beside them, fed from that group's tap and set to the partition's
# registers by a delay line below like the groups
set ::str_spare_groups {}
dict for {index names} $::str_spare_moves {
  set lane [lindex [str_lanes] $index]
  set iterms [lmap name $names { [$block findInst $name] findITerm CLK }]
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set nearest {}
  foreach group $::str_band_groups {
    set distance [expr { abs([lindex [[$block findInst [lindex $group 1]] getLocation] 0] - [tcl::mathfunc::min {*}$xs]) }]
    if { $nearest eq "" || $distance < [lindex $nearest 1] } {
      set nearest [list [lindex $group 1] $distance]
    }
  }
  set feed [[[$block findInst [lindex $nearest 0]] findITerm A] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  lassign [str_clock_buffer BUFx4f_ASAP7_75t_L clkbuf_band_$index $feed \
    [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]] - net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend ::str_spare_groups [list $lane clkbuf_band_$index [llength $iterms]]
  utl::info FLW 955 "[llength $iterms] spare flops under [$lane getName] on clkbuf_band_$index, fed from [$feed getName]."
}
set removed 0
for { set again 1 } { $again } {} {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || [$inst findITerm Y] == "NULL" } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net != "NULL" && ([llength [$net getBTerms]] \
        || [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]]) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
utl::info FLW 954 "$removed buffers of the builder's tree above the register groups removed."

# the clock pins below a buffer, through buffers and clock gates
proc str_clock_sinks { net } {
  set pins {}
  if { $net == "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master] } {
      lappend pins {*}[str_clock_sinks [[$inst findITerm Y] getNet]]
    } elseif { [string match ICG* $master] } {
      lappend pins {*}[str_clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif { [[$inst getMaster] isSequential] } {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(STR_CLOCK_LAYER)

# a delay line of whole buffers ahead of the given input pins, placed at
# location or beside the driver, until the script's offset (ps, how much
# earlier the pins arrive than their target) is under half a step. A line
# that then overshoots loses its last buffer where it lands nearer without
# it: lane 7's RAMs ended 26.3 ps late on six buffers (hold -4.3 ps at FF).
proc str_balance { head prefix location offset_script } {
  set step 18.0
  set count 0
  for { set round 0 } { $round < 40 } { incr round } {
    estimate_parasitics -placement
    report_worst_slack -max
    set offset [uplevel #0 $offset_script]
    if { $offset < $step / 2 } {
      break
    }
    set inserts [expr { $round == 0 ? max(1, int($offset / $step) - 1) : 1 }]
    for { set k 0 } { $k < $inserts } { incr k } {
      set head [list [str_delay_ahead $head ${prefix}_$count]]
      if { $location ne "" } {
        [[lindex $head 0] getInst] setLocation {*}$location
      }
      incr count
    }
  }
  while { $offset < 0 && $count > 0 } {
    set buffer [[lindex $head 0] getInst]
    set input [[lindex $head 0] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    report_worst_slack -max
    set without [uplevel #0 $offset_script]
    if { abs($without) < abs($offset) } {
      set head $loads
      incr count -1
      set offset $without
      continue
    }
    set head [list [str_delay_ahead $loads ${prefix}_[expr { $count - 1 }]]]
    if { $location ne "" } {
      [[lindex $head 0] getInst] setLocation {*}$location
    }
    estimate_parasitics -placement
    report_worst_slack -max
    set offset [uplevel #0 $offset_script]
    break
  }
  return [list $count $offset]
}

foreach group [concat $::str_band_groups $::str_spare_groups] {
  lassign $group lane name
  set buffer [$block findInst $name]
  set ::str_pins [str_clock_sinks [[$buffer findITerm Y] getNet]]
  set ::str_lane_pin [get_pins [$lane getName]/core_clk]
  set ::str_internal $internal
  # the delay line stands beside the group's buffer, so that the tap
  # drives the long wire down to the band
  lassign [str_balance [list [$buffer findITerm A]] ${name}_delay [$buffer getLocation] {
    expr { [str_mean_arrival $::str_lane_pin] + $::str_internal - [str_mean_arrival $::str_pins] }
  }] count offset
  utl::info FLW 953 [format "%s: %d registers under %s, %d delay buffers, %.1f ps from the partition's registers." \
    $name [llength $::str_pins] [$lane getName] $count [expr { -$offset }]]
}

# ctl_clk source
# the divider's own buffer and three more on the way to the bypass, standing
# for the divider's clock to output, so that the ctl_clk registers arrive
# alike in both modes. Both hang on a source buffer fed from the tap of the
# register group nearest the divider, and whole buffers go ahead of it
# until the ctl_clk registers' mean arrival meets the partitions' registers.
set divider_clock [lindex $::str_ctl_source 0]
set bypass [lindex $::str_ctl_source 1]
set location [[$divider_clock getInst] getLocation]
set distances [lmap group $::str_band_groups {
  expr { abs([lindex [[$block findInst [lindex $group 1]] getLocation] 0] - [lindex $location 0]) } }]
set ctl_lane [lindex $::str_band_groups [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] 0]
set tap [$block findInst clkbuf_band_tap_[lsearch -exact [str_lanes] $ctl_lane]]
# one trunk level ahead of the node that feeds the taps: from the tap itself
# the divider's clock to output and the ctl_clk tree put its registers 75 ps
# after the rest
set tap_root [[str_driver [[$tap findITerm A] getNet]] getInst]
set upstream [[str_driver [[$tap_root findITerm A] getNet]] getInst]
set source_net [[$upstream findITerm A] getNet]
lassign [str_clock_buffer BUFx16f_ASAP7_75t_L clkbuf_ctl_source $source_net {*}[$upstream getLocation]] source net
set tree_input $net
foreach name {clkbuf_ctl_divider clkbuf_ctl_bypass_0 clkbuf_ctl_bypass_1 clkbuf_ctl_bypass_2} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [expr { $name eq "clkbuf_ctl_divider" ? $tree_input : $net }]
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  if { $name eq "clkbuf_ctl_divider" } {
    $divider_clock connect $output
  } else {
    set net $output
  }
}
$bypass connect $net
set ctl_pins [all_registers -clock ctl_clk -clock_pins]
set lane_pins [get_pins u_lane*/core_clk]
set ::str_ctl_pins $ctl_pins
set ::str_lane_pins $lane_pins
lassign [str_balance [list [$source findITerm A]] clkbuf_ctl_delay [$upstream getLocation] {
  expr { [str_mean_arrival $::str_lane_pins] + $::str_internal - [str_mean_arrival $::str_ctl_pins ctl_clk] }
}] count offset
utl::info FLW 919 [format "ctl_clk source on %s: %d delay buffers, partition registers %.1f ps, ctl_clk registers %.1f ps." \
  [$source_net getName] $count [expr { [str_mean_arrival $lane_pins] + $internal }] \
  [str_mean_arrival $ctl_pins ctl_clk]]

# RAM delay lines
# whole buffers ahead of each lane's RAM driver until the RAMs' mean
# arrival meets the mean of the lane's registers
foreach entry $::str_ram_drivers {
  lassign $entry lane driver ram_pins
  set ::str_lane_pin [get_pins [$lane getName]/core_clk]
  set ::str_pins $ram_pins
  lassign [str_balance [list [$driver findITerm A]] clkbuf_ram_delay_[string range [$lane getName] 6 end] {} {
    expr { [str_mean_arrival $::str_lane_pin] + $::str_internal - [str_mean_arrival $::str_pins] }
  }] count offset
  set lane_pin $::str_lane_pin
  utl::info FLW 921 [format "%s RAMs: %d delay buffers, offset to the partition's registers %.1f ps." \
    [$lane getName] $count [expr { [str_mean_arrival $ram_pins] - [str_mean_arrival $lane_pin] - $internal }]]
}

