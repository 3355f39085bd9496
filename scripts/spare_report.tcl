set common [file join [file dirname [file dirname [file normalize [info script]]]] flow common]
source [file join $common scan.tcl]
source [file join $common spares.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set level [$block getName]
set unit [expr { double([$block getDbUnitsPerMicron]) }]
set used_ok [expr { [info exists ::env(USED_OK)] && $::env(USED_OK) eq "1" }]
set source [string map [list [pwd]/ ""] $::env(DB)]
puts "spares of $level on [file tail $::env(DB)] ($::env(DB))"

set problems {}
proc problem { message } {
  lappend ::problems $message
}

proc um { dbu } {
  return [format %.2f [expr { $dbu / $::unit }]]
}

# every grid group holds the logic kinds of spares.tcl, two core_clk flops and
# the ties. Flops of another clock come in the same pairs, and each clock has
# a group of its own beside its reset synchronizers.
set grid_flops {core0 core1}
set scan_family [regsub {x[0-9p]+_.*$} $::str_spare_register ""]
set sync_family [regsub {x[0-9p]+_.*$} $::str_spare_sync_register ""]
set buffers {^(BUF|HB|INV|CKINV)}

# spares by group
set groups [dict create]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  if { ![regexp {^spare_([^_]+)_([^_]+)$} [$inst getName] -> group cell] } {
    problem "[$inst getName] is named like a spare but not as spare_<group>_<cell>"
    continue
  }
  dict set groups $group $cell $inst
}
if { ![dict size $groups] } {
  problem "no spare cells in $level"
}

proc kind_of { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ${::scan_family}x* $master] } {
    return scan
  } elseif { [string match ${::sync_family}x* $master] } {
    return sync
  } elseif { [string match TIE* $master] } {
    return tie
  }
  return logic
}

# clock roots of the level's own registers
set register_roots [dict keys [str_register_points]]

# the net that drives a net through buffers and inverters, and how many
# of them invert
proc net_source { net } {
  set inversions 0
  while { $net != "NULL" } {
    set driver [str_driver $net]
    if { $driver == "NULL" || ![regexp $::buffers [[[$driver getInst] getMaster] getName]] } {
      break
    }
    if { [regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inversions]
}

proc tie_level { net } {
  if { $net == "NULL" } {
    return ""
  }
  set driver [str_driver $net]
  if { $driver == "NULL" } {
    return ""
  }
  set master [[[$driver getInst] getMaster] getName]
  if { [string match TIEHI* $master] } {
    return one
  } elseif { [string match TIELO* $master] } {
    return zero
  }
  return ""
}

# scan chains: the scan inputs, partition pins and ports that a net reaches
# through buffers and inverters
proc chain_reach { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" && [string match ${::scan_family}x* [$master getName]] } {
      lappend found [list flop $inst]
    } elseif { [$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
      lappend found [list partition [$inst findITerm "scan_out\[$index\]"]]
    } elseif { $pin eq "A" && [regexp $::buffers [$master getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend found {*}[chain_reach $output]
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_lengths {}
for { set chain 0 } { [set port [$block findBTerm "scan_in\[$chain\]"]] != "NULL" } { incr chain } {
  set net [$port getNet]
  set flops {}
  while { $net != "NULL" } {
    set found [chain_reach $net]
    if { [llength $found] != 1 } {
      problem "scan chain $chain reaches [llength $found] scan inputs or ports after [llength $flops] flops"
      break
    }
    lassign [lindex $found 0] kind target
    if { $kind eq "port" } {
      if { [$target getName] ne "scan_out\[$chain\]" } {
        problem "scan chain $chain ends on [$target getName]"
      }
      break
    } elseif { $kind eq "partition" } {
      set net [$target getNet]
      continue
    }
    if { [dict exists $chain_of $target] } {
      problem "scan chain $chain passes [$target getName] twice"
      break
    }
    lappend flops $target
    dict set chain_of $target [list $chain [llength $flops]]
    set net [[$target findITerm QN] getNet]
  }
  if { $net == "NULL" } {
    problem "scan chain $chain stops after [llength $flops] flops"
  }
  lappend chain_lengths [llength $flops]
}
if { ![llength $chain_lengths] } {
  problem "no scan_in ports, so no chain was walked"
}
set scan_enable [$block findBTerm scan_en]
set scan_enable [expr { $scan_enable == "NULL" ? "NULL" : [$scan_enable getNet] }]
if { $scan_enable == "NULL" } {
  problem "no scan_en port"
}

# gaps in a row to the nearest cell that is not a filler or decap
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# smallest gap of a spare to its neighbours in sites, and the neighbour
proc spare_gap { inst } {
  set box [$inst getBBox]
  set best ""
  set neighbour ""
  if { ![dict exists $::rows [$box yMin]] } {
    return {"" ""}
  }
  foreach cell [dict get $::rows [$box yMin]] {
    lassign $cell x0 x1 other
    if { $other eq $inst } {
      continue
    }
    if { $x1 <= [$box xMin] } {
      set gap [expr { [$box xMin] - $x1 }]
    } elseif { $x0 >= [$box xMax] } {
      set gap [expr { $x0 - [$box xMax] }]
    } else {
      set gap -1
    }
    if { $best eq "" || $gap < $best } {
      set best $gap
      set neighbour $other
    }
  }
  if { $best eq "" } {
    return {"" ""}
  }
  return [list [expr { $best < 0 ? -1 : $best / double($::site) }] [$neighbour getName]]
}

proc sites { gap } {
  if { $gap eq "" } {
    return -
  }
  return [expr { $gap == round($gap) ? round($gap) : [format %.1f $gap] }]
}

proc in_sites { gap } {
  if { $gap ne "" && $gap < 0 } {
    return "an overlap"
  }
  set count [sites $gap]
  return [expr { $count eq "1" ? "1 site" : "$count sites" }]
}

# each group: kinds, places, ties, clocks, chains, outputs and padding
set logic_kinds [dict keys $::str_spare_logic]
set clock_roots [dict create]
set grid_labels {}
set places [dict create]
set group_rows {}
set flop_rows {}
set used_rows {}
set masters [dict create]
set smallest ""
set cells 0
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set sync [string match sync* $group]
  if { $sync } {
    set wanted {reset0 tieone tiezero}
  } else {
    set wanted [concat $logic_kinds $grid_flops tieone tiezero]
    dict for {cell inst} $members {
      if { [kind_of $inst] eq "scan" } {
        foreach flop $grid_flops {
          lappend wanted [regsub {^[a-z]+} $flop [regsub {\d+$} $cell ""]]
        }
      }
    }
    set wanted [lsort -unique $wanted]
  }
  foreach cell $wanted {
    if { ![dict exists $members $cell] } {
      problem "group $group lacks $cell"
    }
  }

  set x0 ""
  set group_gap ""
  foreach cell [lsort -dictionary [dict keys $members]] {
    set inst [dict get $members $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [kind_of $inst]
    incr cells
    dict lappend masters $cell $master
    set box [$inst getBBox]
    if { $x0 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]

    # kind against spares.tcl
    if { [dict exists $::str_spare_logic $cell] && $master ne [dict get $::str_spare_logic $cell] } {
      problem "$name is $master, not [dict get $::str_spare_logic $cell]"
    } elseif { $cell eq "tieone" && ![string match TIEHI* $master] } {
      problem "$name is $master, not a tie-high cell"
    } elseif { $cell eq "tiezero" && ![string match TIELO* $master] } {
      problem "$name is $master, not a tie-low cell"
    } elseif { $cell eq "reset0" && $kind ne "sync" } {
      problem "$name is $master, not a $::str_spare_sync_register"
    } elseif { $cell in $grid_flops && $kind ne "scan" } {
      problem "$name is $master, not a $::str_spare_register"
    }
    if { ![$inst isPlaced] } {
      problem "$name is not placed"
    }

    # cells with open outputs stay out of every repair step
    if { $kind in {logic tie} && ![$inst isDoNotTouch] } {
      problem "$name is not dont_touch"
    }
    if { $kind eq "tie" } {
      set net NULL
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
        }
      }
      if { $net == "NULL" } {
        problem "$name drives no net"
      } elseif { ![$net isDoNotTouch] } {
        problem "net [$net getName] of $name is not dont_touch"
      }
    }

    # a spare connected beyond its ties is in use
    set used 0
    if { $kind eq "logic" } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" } {
          continue
        }
        if { [$iterm isOutputSignal] && ([$net getITermCount] > 1 || [$net getBTermCount]) } {
          set used 1
        } elseif { [$iterm isInputSignal] && [tie_level $net] eq "" } {
          set used 1
        }
      }
    } elseif { $kind in {scan sync} } {
      set used [expr { [tie_level [[$inst findITerm D] getNet]] eq "" }]
    }
    if { $used } {
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [tie_level $net] eq "" && [[$iterm getMTerm] getName] ni {SE SI CLK} } {
          lappend pins "[[$iterm getMTerm] getName] ``[$net getName]``"
        }
      }
      lappend used_rows [list $name $master [join $pins ", "]]
      if { !$used_ok } {
        problem "$name is in use ([expr { $kind eq "logic" ? "connected beyond its ties" : "D is not tied" }])"
      }
    }

    # inputs held by ties
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $kind eq "scan" && $pin in {SE SI CLK} || $kind eq "sync" && $pin eq "CLK" } {
        if { $net == "NULL" } {
          problem "$name/$pin floats"
        }
        continue
      }
      if { $net == "NULL" } {
        problem "$name/$pin floats"
        continue
      }
      if { $used && $used_ok } {
        continue
      }
      set held [tie_level $net]
      if { $held eq "" } {
        problem "$name/$pin is on [$net getName], which no tie cell drives"
        continue
      }
      if { $kind eq "logic" } {
        set wanted_level [expr { [regexp $::str_spare_high $master] ? "one" : "zero" }]
      } else {
        set wanted_level [expr { $pin in {SETN RESETN} ? "one" : "zero" }]
      }
      if { $held ne $wanted_level } {
        problem "$name/$pin is held $held, not $wanted_level"
      }
    }

    # padding
    lassign [spare_gap $inst] gap neighbour
    if { $gap ne "" } {
      if { $group_gap eq "" || $gap < $group_gap } {
        set group_gap $gap
      }
      if { $smallest eq "" || $gap < [lindex $smallest 0] } {
        set smallest [list $gap $name $neighbour]
      }
      if { $gap < 0 } {
        problem "$name overlaps $neighbour"
      } elseif { $gap < 1 } {
        problem "$name is [in_sites $gap] from $neighbour"
      }
    }

    # flops: clock, scan chain and scan enable
    if { $kind ni {scan sync} } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr { $clock_net == "NULL" ? "" : [str_net_root $clock_net] }]
    if { $root eq "" } {
      problem "$name has no clock"
      set root -
    } elseif { $root ni $::register_roots } {
      problem "$name is clocked from $root, which clocks none of the level's registers"
    }
    set label [expr { $sync ? [string range $group 4 end] : [regsub {\d+$} $cell ""] }]
    if { !$sync && $label ni $grid_labels } {
      lappend grid_labels $label
    }
    dict lappend clock_roots $label [list $root $name]
    set chain -
    set enable -
    if { $kind eq "scan" } {
      if { [dict exists $chain_of $inst] } {
        lassign [dict get $chain_of $inst] index position
        set chain "$index: [format %d $position] of [lindex $chain_lengths $index]"
      } else {
        set si [[$inst findITerm SI] getNet]
        set driver [expr { $si == "NULL" ? "NULL" : [str_driver $si] }]
        problem "$name is in no scan chain (SI on [expr { $si == "NULL" ? "no net" : [$si getName] }], driven by [expr { $driver == "NULL" ? "nothing" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]" }])"
        set chain none
      }
      lassign [net_source [[$inst findITerm SE] getNet]] enable_net inversions
      if { $enable_net == "NULL" || $enable_net ne $::scan_enable || $inversions % 2 } {
        problem "$name/SE is not on scan_en"
        set enable no
      } else {
        set enable yes
      }
    }
    set held [tie_level [[$inst findITerm D] getNet]]
    lappend flop_rows [list $name $master $root $chain $enable [expr { $held eq "" ? "used" : $held }] \
      [expr { [$inst isDoNotTouch] ? "yes" : "no" }]]
  }

  # kinds present, as suffixes in the order of spares.tcl
  set order [concat $logic_kinds [lsort -dictionary [dict keys $members]]]
  set present {}
  foreach cell $order {
    if { [dict exists $members $cell] && $cell ni $present } {
      lappend present $cell
    }
  }
  dict set places $group [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] $x0 $y0 $x1 $y1]
  lappend group_rows [list $group [um [expr { ($x0 + $x1) / 2 }]] [um [expr { ($y0 + $y1) / 2 }]] \
    "[um $x0] [um $y0] [um $x1] [um $y1]" [dict size $members] [sites $group_gap] [join $present " "]]
}

# each label on one clock root of its own
set label_roots [dict create]
dict for {label entries} $clock_roots {
  set roots [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  if { [llength $roots] != 1 } {
    problem "$label flops are on [llength $roots] clocks: [join $roots {, }]"
  }
  dict set label_roots $label [lindex $roots 0]
}
set shared [dict create]
dict for {label root} $label_roots {
  dict lappend shared $root $label
}
dict for {root labels} $shared {
  if { [llength $labels] > 1 } {
    problem "labels [join $labels { and }] share the clock $root"
  }
}
if { [dict size $groups] && [llength $grid_labels] < 2 } {
  problem "no group holds flops of a clock other than core"
}
foreach label [dict keys $label_roots] {
  if { ![dict exists $groups sync$label] } {
    problem "no group sync$label holds a spare beside the $label reset synchronizers"
  }
}

# the synchronizers beside each sync group
set sync_distance [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || [kind_of $inst] ne "sync" } {
    continue
  }
  set root [str_clock_root $inst]
  dict for {label label_root} $label_roots {
    if { $root eq $label_root && [dict exists $places sync$label] } {
      lassign [dict get $places sync$label] x y
      lassign [$inst getLocation] sx sy
      set distance [expr { hypot($sx - $x, $sy - $y) / $unit }]
      if { ![dict exists $sync_distance $label] || $distance < [dict get $sync_distance $label] } {
        dict set sync_distance $label $distance
      }
    }
  }
}

# report
proc table { header rows } {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr { max($width, [string length $cell]) } }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if { ![llength $row] } {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set scan_count [llength [lsearch -all -index 3 -not -exact $flop_rows -]]
set chained [llength [lsearch -all -index 3 -regexp $flop_rows {^\d}]]
set counts [dict create]
foreach row $flop_rows {
  dict incr counts [lindex $row 2]
}
set clock_text [join [lmap {root count} $counts { expr { "$count on $root" } }] ", "]
set gap_text [expr { $smallest eq "" ? "no neighbours found" : "[in_sites [lindex $smallest 0]] (``[lindex $smallest 1]`` to ``[lindex $smallest 2]``)" }]

set run [expr { [info exists ::env(RUN)] && $::env(RUN) ne "" ? ", $::env(RUN)" : "" }]
set text "Spare cells of $level$run. Generated by scripts/spare_report.tcl (make spare-report) from $source.\n\n"
append text "Spare cells of $level\n[string repeat = [string length "Spare cells of $level"]]\n\n"
append text "The level holds $cells spare cells in [dict size $groups] groups. Of its [llength $flop_rows] spare flip-flops\n"
append text "($clock_text by clock root), $scan_count are scan flip-flops and $chained of them are links of a scan chain.\n"
append text "The scan chains walked from scan_in to scan_out hold [join $chain_lengths {, }] of the level's own flops.\n"
append text "The smallest gap from a spare to a cell other than a filler is $gap_text,\n"
append text "where one site is [format %.3f [expr { $site / $unit }]] um.\n"
if { [dict size $sync_distance] } {
  append text "The nearest reset synchronizer of each clock stands [join [lmap {label distance} $sync_distance { format "%.1f um from sync%s" $distance $label }] {, }].\n"
}
append text "\nGroups\n------\n\nPlaces in um from the die's origin, gaps in sites.\n\n"
append text "[table {group x y box cells gap kinds} $group_rows]\n"
append text "\nKinds\n-----\n\n"
set kind_rows {}
foreach cell [concat $logic_kinds [lsort -dictionary [dict keys $masters]]] {
  if { [dict exists $masters $cell] && $cell ni [lmap row $kind_rows { lindex $row 0 }] } {
    set found [dict get $masters $cell]
    lappend kind_rows [list $cell [join [lsort -unique $found] " "] [llength $found]]
  }
}
append text "[table {kind master groups} $kind_rows]\n"
append text "\nFlip-flops\n----------\n\nChains give the chain, then the link among the level's own flops.\n\n"
append text "[table {cell master clock chain scan_en D dont_touch} $flop_rows]\n"
if { $used_ok || [llength $used_rows] } {
  append text "\nSpares in use\n-------------\n\n"
  append text [expr { [llength $used_rows] ? "[table {cell master connections} $used_rows]\n" : "None.\n" }]
}
append text "\nProblems\n--------\n\n"
if { [llength $problems] } {
  append text "The report failed on these::\n\n"
  foreach message $problems {
    append text "  $message\n"
  }
} else {
  append text "None.\n"
}
set stream [open $::env(REPORT) w]
puts -nonewline $stream $text
close $stream

# the groups' boxes, for the picture
if { [info exists ::env(MARKS)] && $::env(MARKS) ne "" } {
  set stream [open $::env(MARKS) w]
  puts $stream "source $level [file tail $::env(DB)]"
  set die [$block getDieArea]
  puts $stream "die $level [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
  set core [$block getCoreArea]
  puts $stream "core $level [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set kind [expr { [string match fakeregfile* [[$inst getMaster] getName]] ? "ram" : "block" }]
      puts $stream "$kind [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  dict for {label root} $label_roots {
    puts $stream "clock $label $root"
  }
  # registers of the other clocks, to read the groups against
  dict for {root points} [str_register_points] {
    if { $root ni [dict values $label_roots] || [dict exists $label_roots core] && $root eq [dict get $label_roots core] } {
      continue
    }
    foreach point $points {
      lassign $point x y
      puts $stream "register $root [um $x] [um $y] [um $x] [um $y]"
    }
  }
  dict for {group place} $places {
    lassign $place x y x0 y0 x1 y1
    set flops {}
    dict for {cell inst} [dict get $groups $group] {
      if { [kind_of $inst] in {scan sync} } {
        lappend flops $cell
      }
    }
    puts $stream "group $group [um $x0] [um $y0] [um $x1] [um $y1] [join [lsort $flops] ,]"
  }
  close $stream
}

puts "  groups      [dict size $groups], $cells cells"
puts "  flip-flops  [llength $flop_rows], $scan_count scan, $chained in chains of [join $chain_lengths {, }] own flops"
puts "  clocks      $clock_text"
puts "  used        [llength $used_rows][expr { $used_ok ? " (allowed)" : "" }]"
puts "  gap         [string map {`` {}} $gap_text]"
puts "  report      $::env(REPORT)"
foreach message $problems {
  puts "FAIL $message"
}
if { [llength $problems] } {
  puts "spare_report: [llength $problems] failed"
  exit 1
}
puts "spare_report: passed"
