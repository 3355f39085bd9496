proc str_scan_enable { enable_port } {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      [$inst findITerm SE] connect $enable_net
      incr count
    }
  }
  utl::info FLW 901 "Scan enable: $count scan flip-flops on $enable_port."
  return $count
}

proc str_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc str_is_flop { inst } {
  return [expr { [[$inst getMaster] findMTerm CLK] != "NULL"
    && ![string match ICG* [[$inst getMaster] getName]] }]
}

# the net where a flop's clock starts, found through buffers and clock gates
proc str_clock_root { inst } {
  return [str_net_root [[$inst findITerm CLK] getNet]]
}

proc str_net_root { net } {
  while { $net != "NULL" } {
    set driver [str_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return [expr { $net == "NULL" ? "" : [$net getName] }]
}

# a flop whose data cone, within a few gates, holds a flop of another clock
# captures a crossing. A chain must not end on one, or its first stage would
# drive a port.
proc str_captures_crossing { inst } {
  set root [str_clock_root $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for { set depth 0 } { $depth < 4 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set driver [str_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      # macros and partitions end the search like flops, but have no clock root here
      if { [[$source getMaster] isBlock] } {
        continue
      }
      if { [str_is_flop $source] } {
        if { [str_clock_root $source] ne $root } {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc str_scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# orders flops by location into chains: bands of equal count across the
# given axis, each walked as four rows in a serpentine, so that every chain
# starts and ends at the same end of its band.
proc str_scan_order { flops chains axis } {
  set across [expr { $axis eq "x" ? 2 : 1 }]
  set along [expr { $axis eq "x" ? 1 : 2 }]
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index $across $points]
  set total [llength $points]
  set order {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set band [lrange $points [expr { $chain * $total / $chains }] \
      [expr { ($chain + 1) * $total / $chains - 1 }]]
    set rows 4
    set walk {}
    for { set row 0 } { $row < $rows } { incr row } {
      set cells [lrange $band [expr { $row * [llength $band] / $rows }] \
        [expr { ($row + 1) * [llength $band] / $rows - 1 }]]
      if { $row % 2 } {
        set cells [lsort -integer -decreasing -index $along $cells]
      } else {
        set cells [lsort -integer -index $along $cells]
      }
      foreach cell $cells {
        lappend walk [lindex $cell 0]
      }
    }
    lappend order $walk
  }
  return $order
}

proc str_output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# drives the port from the net that feeds it through a buffer of its own
# beside the port, as the flow's port buffering would have, and removes what
# drove the port before (a tie cell and its port buffer) once it drives nothing.
proc str_drive_port { bterm net } {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  $bterm disconnect
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] BUFx2_ASAP7_75t_R] "scan_port_buffer_$name"]
  set port_net [odb::dbNet_create $block "scan_port_net_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  while { $old != "NULL" && [$old getBTermCount] == 0 } {
    set loads 0
    foreach iterm [$old getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads } {
      break
    }
    set driver [str_driver $old]
    set next NULL
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set next [[$inst findITerm A] getNet]
      } elseif { ![string match TIE* $master] } {
        break
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
}

# links chain i from starts(i), a net, through its flops in order to the
# port ends(i), and returns the chain lengths. A chain must not end on a flop
# that captures a crossing, and with a root given it starts and ends on flops
# clocked from that net, so that its ports belong to one clock in every mode.
proc str_scan_link { chains starts ends { root "" } } {
  set lengths {}
  foreach walk $chains net $starts port $ends {
    set walk [str_scan_ends $walk $root]
    foreach inst $walk {
      [$inst findITerm SI] connect $net
      set net [str_output_net $inst QN]
    }
    str_drive_port $port $net
    lappend lengths [llength $walk]
  }
  return $lengths
}

proc str_scan_end_ok { inst root last } {
  if { $root ne "" && [str_clock_root $inst] ne $root } {
    return 0
  }
  return [expr { !$last || ![str_captures_crossing $inst] }]
}

# moves the nearest suitable flop to each end of the walk
proc str_scan_ends { walk root } {
  if { ![str_scan_end_ok [lindex $walk end] $root 1] } {
    for { set k [expr { [llength $walk] - 2 }] } { $k >= 0 } { incr k -1 } {
      if { [str_scan_end_ok [lindex $walk $k] $root 1] } {
        set walk [concat [lreplace $walk $k $k] [list [lindex $walk $k]]]
        break
      }
    }
  }
  if { ![str_scan_end_ok [lindex $walk 0] $root 0] } {
    for { set k 1 } { $k < [llength $walk] - 1 } { incr k } {
      if { [str_scan_end_ok [lindex $walk $k] $root 0] } {
        set walk [concat [list [lindex $walk $k]] [lreplace $walk $k $k]]
        break
      }
    }
  }
  return $walk
}

# the nets of a bus of ports, connected if they are not yet
proc str_port_nets { prefix } {
  set block [ord::get_db_block]
  set nets {}
  for { set bit 0 } { [set port [$block findBTerm "$prefix\[$bit\]"]] != "NULL" } { incr bit } {
    set net [$port getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    lappend nets $net
  }
  return $nets
}

proc str_ports_of_bus { prefix } {
  set block [ord::get_db_block]
  set ports {}
  for { set bit 0 } { [set port [$block findBTerm "$prefix\[$bit\]"]] != "NULL" } { incr bit } {
    lappend ports $port
  }
  return $ports
}
