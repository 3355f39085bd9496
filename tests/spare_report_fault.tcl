# faulty copies of a level's database for make spare-report-fault
read_db $::env(DB)
set block [ord::get_db_block]
set groups [lsort -dictionary -unique [lmap inst [$block getInsts] {
  expr { [regexp {^spare_(g\d+|band\d+)_nand0$} [$inst getName] -> group] ? $group : [continue] }
}]]
if { [llength $groups] < 2 } {
  utl::error FLW 1020 "Fewer than two grid groups of spares in [$block getName]."
}
set first [lindex $groups 0]
set last [lindex $groups end]

proc spare { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1021 "No spare $name."
  }
  return $inst
}

# odb refuses to change the connections of dont_touch cells and nets, so
# each fault is made with the marks cleared and written with them restored
set marked {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend marked $inst
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend marked $net
  }
}
proc write_fault { name } {
  foreach object $::marked {
    $object setDoNotTouch 1
  }
  write_db [file join $::env(FAULT_DIR) $name.odb]
  puts "fault $name: [file join $::env(FAULT_DIR) $name.odb]"
  foreach object $::marked {
    $object setDoNotTouch 0
  }
}
foreach object $marked {
  $object setDoNotTouch 0
}

# one input open
set pin [[spare spare_${first}_nand0] findITerm A]
set tie [$pin getNet]
$pin disconnect
write_fault open_input
$pin connect $tie

# one spare in use: the group's inverter drives its buffer
set inverter [[spare spare_${first}_inv0] findITerm Y]
set buffer [[spare spare_${first}_buf0] findITerm A]
set tie [$buffer getNet]
set net [odb::dbNet_create $block spare_fault_link]
$inverter connect $net
$buffer connect $net
write_fault used_spare
$inverter disconnect
$buffer connect $tie
odb::dbNet_destroy $net

# one spare flop out of its chain, its scan input tied as the data input is
set flop [spare spare_${first}_core0]
set input [[$flop findITerm SI] getNet]
set output [[$flop findITerm QN] getNet]
set loads [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
foreach iterm $loads {
  $iterm connect $input
}
[$flop findITerm SI] connect [[$flop findITerm D] getNet]
write_fault off_chain
foreach iterm $loads {
  $iterm connect $output
}
[$flop findITerm SI] connect $input

# one kind missing
set inst [spare spare_${last}_xor0]
set marked [lsearch -all -inline -not -exact $marked $inst]
odb::dbInst_destroy $inst
write_fault missing_kind
