# spare cells for metal-only changes: spare_<group>_<cell> at the level's top.
# The kit has no two-input multiplexer, so each group carries two AO22 cells,
# which make one with a group inverter on the select.
set ::str_spare_logic {
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L
  buf1 BUFx4f_ASAP7_75t_L
  dly0 HB1xp67_ASAP7_75t_R
  dly1 HB3xp67_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L
  nor1 NOR2x1_ASAP7_75t_L
  aoi0 AOI21x1_ASAP7_75t_L
  oai0 OAI21x1_ASAP7_75t_L
  xor0 XOR2x1_ASAP7_75t_L
  xnor0 XNOR2x1_ASAP7_75t_L
  mux0 AO22x1_ASAP7_75t_L
  mux1 AO22x1_ASAP7_75t_L
}
set ::str_spare_register SDFHx1_ASAP7_75t_L
set ::str_spare_sync_register DFFASRHQNx1_ASAP7_75t_L
# inputs of these kinds are held high, all others low
set ::str_spare_high {^(NAND|OAI)}
set ::str_spare_held {}

proc str_spare_cell { group cell master x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] spare_${group}_$cell]
  if { $inst == "NULL" } {
    utl::error FLW 960 "Cannot create spare_${group}_$cell ($master)."
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# cells of a group in four rows from its centre, a site apart
proc str_spare_slots { masters x y } {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set widths [lmap master $masters { expr { [[[ord::get_db] findMaster $master] getWidth] + 2 * $site } }]
  set length [expr { [tcl::mathop::+ {*}$widths] / 4 }]
  set x0 [expr { $x - $length / 2 }]
  set slots {}
  set ends {0 0 0 0}
  foreach width $widths {
    set line [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
    lappend slots [list [expr { $x0 + [lindex $ends $line] + $site }] [expr { $y + ($line - 2) * $row }]]
    lset ends $line [expr { [lindex $ends $line] + $width }]
  }
  return $slots
}

# clocks: a list of {label net count}, count flip-flops of each
proc str_spare_group { group x y clocks } {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set cells {}
  foreach {cell master} $::str_spare_logic {
    lappend cells [list $cell $master]
  }
  foreach clock $clocks {
    lassign $clock label net count
    for { set k 0 } { $k < $count } { incr k } {
      lappend cells [list $label$k $::str_spare_register $net]
    }
  }
  lappend cells {tieone TIEHIx1_ASAP7_75t_L} {tiezero TIELOx1_ASAP7_75t_L}
  set slots [str_spare_slots [lmap cell $cells { lindex $cell 1 }] $x $y]

  set nets [dict create]
  foreach cell [lrange $cells end-1 end] slot [lrange $slots end-1 end] {
    lassign $cell name master
    set level [string range $name 3 end]
    set inst [str_spare_cell $group $name $master {*}$slot]
    set net [odb::dbNet_create $block spare_${group}_$level]
    [$inst findITerm [expr { $level eq "one" ? "H" : "L" }]] connect $net
    lappend ::str_spare_held $inst
    dict set nets $level $net
  }

  foreach cell [lrange $cells 0 end-2] slot [lrange $slots 0 end-2] {
    lassign $cell name master clock
    set inst [str_spare_cell $group $name $master {*}$slot]
    if { $clock ne "" } {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $enable
      [$inst findITerm D] connect [dict get $nets zero]
      continue
    }
    set level [expr { [regexp $::str_spare_high $master] ? "one" : "zero" }]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [dict get $nets $level]
      }
    }
    lappend ::str_spare_held $inst
  }
  lappend ::str_spare_held {*}[dict values $nets]
  return [llength $cells]
}

# one flip-flop of the reset synchronizers' kind beside each domain's
# synchronizers, outside the chains as they are, with set and reset held off
# labels: clock root net name to the group's label
proc str_spare_syncs { labels } {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::str_spare_sync_register } {
      dict lappend domains [[$inst findITerm CLK] getNet] $inst
    }
  }
  set count 0
  foreach net [dict keys $domains] {
    set insts [dict get $domains $net]
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    set root [str_net_root $net]
    if { ![dict exists $labels $root] } {
      utl::error FLW 961 "Reset synchronizers on $root, a clock with no spare label."
    }
    set group sync[dict get $labels $root]
    set slots [str_spare_slots [list $::str_spare_sync_register TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L] $x $y]
    set flop [str_spare_cell $group reset0 $::str_spare_sync_register {*}[lindex $slots 0]]
    set one [odb::dbNet_create $block spare_${group}_one]
    set zero [odb::dbNet_create $block spare_${group}_zero]
    set high [str_spare_cell $group tieone TIEHIx1_ASAP7_75t_L {*}[lindex $slots 1]]
    set low [str_spare_cell $group tiezero TIELOx1_ASAP7_75t_L {*}[lindex $slots 2]]
    [$high findITerm H] connect $one
    [$low findITerm L] connect $zero
    [$flop findITerm CLK] connect $net
    [$flop findITerm D] connect $zero
    [$flop findITerm SETN] connect $one
    [$flop findITerm RESETN] connect $one
    lappend ::str_spare_held $high $low $one $zero
    incr count
  }
  return $count
}

# global_connect skips cells marked dont_touch, so the spares get their
# supplies before the mark
proc str_spare_hold { } {
  global_connect
  foreach object $::str_spare_held {
    $object setDoNotTouch 1
  }
  set count [llength $::str_spare_held]
  set ::str_spare_held {}
  return $count
}

# registers of each clock root, as {x y} points in dbu
proc str_register_points { } {
  set points [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [str_is_flop $inst] && ![string match spare_* [$inst getName]] } {
      dict lappend points [str_clock_root $inst] [$inst getLocation]
    }
  }
  return $points
}

proc str_count_near { points x y radius } {
  set count 0
  foreach point $points {
    lassign $point px py
    if { abs($px - $x) <= $radius && abs($py - $y) <= $radius } {
      incr count
    }
  }
  return $count
}
