source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
if { [string index $::env(STAGE) 0] >= 3 } {
  estimate_parasitics -placement
}

proc str_depth { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if { $inst != "NULL" } {
      lappend cells [get_full_name $inst]
    }
  }
  return [expr { [llength [lsort -unique $cells]] - 1 }]
}

proc str_ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# worst and total negative slack by capturing clock, each endpoint counted once
proc str_summary { corner delay } {
  set table {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
    set clock [get_property $path_end endpoint_clock]
    set clock [expr { $clock eq "" ? "unclocked" : [get_name $clock] }]
    set slack [$path_end slack]
    if { ![dict exists $table $clock] } {
      dict set table $clock [list $slack 0.0 0]
    }
    lassign [dict get $table $clock] worst total count
    if { $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr count
    }
    dict set table $clock [list $worst $total $count]
  }
  dict for {clock row} $table {
    lassign $row worst total count
    puts [format "  %-4s %-5s %-10s wns %8s ps  tns %10s ps  %6d failing" $delay $corner $clock \
      [str_ps $worst] [str_ps $total] $count]
  }
}

puts "timing at $::env(STAGE), endpoints with less than 1 ns of slack"
str_summary slow max
foreach corner $::env(CORNERS) {
  str_summary $corner min
}

puts "\nworst setup paths at slow (slack, depth, start, end)"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 30 \
  -endpoint_path_count 1 -sort_by_slack] {
  puts [format "  %8s ps %3d  %s -> %s" [str_ps [$path_end slack]] [str_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1
