source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(DB)]

set failures 0
proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

# constraint queries that match nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_fanout} {
  rename ::$command ::str_plain_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::str_plain_COMMAND {*}$args]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      set where [file tail [info script]]
      fail "constraint matches nothing: COMMAND $args ($where)"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_fanout} {
  rename ::$command {}
  rename ::str_plain_$command ::$command
}

# unconstrained endpoints and unclocked flops, with the constraints as written
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  fail "[lindex $error 0]"
  set kinds [dict create]
  foreach object [lrange $error 1 end] {
    dict incr kinds [regsub -all {\d+} $object N]
  }
  dict for {kind count} $kinds {
    puts [format "  %5d %s" $count $kind]
  }
}

# macros: placed, inside the core, on the row grid and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    fail "macro [$inst getName] is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] leaves the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height } {
    fail "macro [$inst getName] is off the site grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supply pins: every one on a supply net, and the grid reaching every macro
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      incr floating
      if { $floating <= 20 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $floating } {
  fail "$floating supply pins on no supply net"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
    fail "grid of [$net getName]: $message"
  }
  # each supply pin of a macro needs a via of the grid on one of its shapes
  foreach inst $macros {
    set vias {}
    set frame [$inst getBBox]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] && [$wire xMin] < [$frame xMax] && [$frame xMin] < [$wire xMax]
          && [$wire yMin] < [$frame yMax] && [$frame yMin] < [$wire yMax] } {
          set via [$wire getTechVia]
          if { $via == "NULL" } {
            set via [$wire getBlockVia]
          }
          lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [[$via getBottomLayer] getName]]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne $net } {
        continue
      }
      set touched 0
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer pin_box
        foreach via $vias {
          lassign $via x0 y0 x1 y1 layer
          if { $layer eq [$pin_layer getName] && $x0 < [$pin_box xMax] && [$pin_box xMin] < $x1 && $y0 < [$pin_box yMax] && [$pin_box yMin] < $y1 } {
            set touched 1
            break
          }
        }
        if { $touched } {
          break
        }
      }
      if { !$touched } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
      }
    }
  }
}

if { $failures } {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: passed"
