# Clock arrivals of the registers behind each clock gate against those of the ungated registers

# Clock gate above a clock net, through buffers, or "ungated"
proc gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}

# Latest arrival at the slow corner, mean of each group; registers named by the skip patterns are left out.
proc report_gate_groups {port skip} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[llength [lmap pattern $skip {expr {[string match $pattern $plain] ? 1 : [continue]}}]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[clock_source $iterm] ne $port} {
      continue
    }
    dict lappend nets [$iterm getNet] "$name/CLK"
  }
  set groups {}
  dict for {net pins} $nets {
    set gate [gate_above $net]
    foreach pin $pins {
      dict lappend groups $gate [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  set means {}
  set gated {}
  dict for {gate arrivals} $groups {
    if {$gate ne "ungated"} {
      lappend gated {*}$arrivals
      lappend means [list $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
  }
  set ungated [dict get $groups ungated]
  set reference [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
  set means [lsort -real -index 1 $means]
  puts [format "ungated registers: %d, mean %.1f ps" [llength $ungated] $reference]
  puts [format "gated registers: %d behind %d gates, mean %.1f ps" [llength $gated] [llength $means] \
    [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
  foreach {label entry} [list earliest [lindex $means 0] latest [lindex $means end]] {
    lassign $entry gate mean
    puts [format "%s gate group: %s, %.1f ps, %+.1f ps from the ungated mean" $label [string map {\\ {}} $gate] $mean \
      [expr {$mean - $reference}]]
  }
}
