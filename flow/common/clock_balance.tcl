# clock balancing by whole buffers, shared by the levels' tree steps

# mean arrival of a clock's rising edge at the given pins, in ps, from the
# timer's worst path tag of that clock
proc str_mean_arrival { pins { clock core_clk } } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]] } {
        set total [expr { $total + [$path arrival] * 1e12 }]
        incr count
        break
      }
    }
    $paths finish
  }
  if { $count == 0 } {
    utl::error FLW 918 "No clock arrival at any of [llength $pins] pins."
  }
  return [expr { $total / $count }]
}

# a buffer ahead of the given input pins, beside the driver of their net
proc str_delay_ahead { iterms name } {
  set block [ord::get_db_block]
  set input [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set driver [[str_driver $input] getInst]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# latest arrival of a clock's rising edge at the given pins, in ps
proc str_latest_arrival { pins { clock core_clk } } {
  set latest {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]] } {
        lappend latest [expr { [$path arrival] * 1e12 }]
        break
      }
    }
    $paths finish
  }
  if { ![llength $latest] } {
    utl::error FLW 917 "No clock arrival at any of [llength $pins] pins."
  }
  return [tcl::mathfunc::max {*}$latest]
}

# what a clock net reaches through buffers: the clock pins of registers and
# macros, and the clock gates, whose outputs are followed too when through
# is 1. Returns {pins gates}.
proc str_clock_loads { net through } {
  set pins {}
  set gates {}
  set nets [list $net]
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
      if { [string match BUF* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        lappend gates $inst
        if { $through } {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif { [[$inst getMaster] isSequential] } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $pins $gates]
}
