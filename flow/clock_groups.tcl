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

# Register clock pins of the port's clock by the gate above them; registers named by the skip patterns are
# left out.
proc gate_groups {port skip} {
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
    dict lappend nets [$iterm getNet] [get_pins "$name/CLK"]
  }
  set groups {}
  dict for {net pins} $nets {
    dict lappend groups [gate_above $net] {*}$pins
  }
  return $groups
}

# Mean of the latest arrivals at the session's slow corner
proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc report_gate_groups {port skip} {
  set groups [gate_groups $port $skip]
  set means {}
  set gated {}
  dict for {gate pins} $groups {
    if {$gate ne "ungated"} {
      lappend gated {*}$pins
      lappend means [list $gate [mean_late_arrival $pins]]
    }
  }
  set ungated [dict get $groups ungated]
  set reference [mean_late_arrival $ungated]
  set means [lsort -real -index 1 $means]
  puts [format "ungated registers: %d, mean %.1f ps" [llength $ungated] $reference]
  puts [format "gated registers: %d behind %d gates, mean %.1f ps" [llength $gated] [llength $means] \
    [mean_late_arrival $gated]]
  foreach {label entry} [list earliest [lindex $means 0] latest [lindex $means end]] {
    lassign $entry gate mean
    puts [format "%s gate group: %s, %.1f ps, %+.1f ps from the ungated mean" $label [string map {\\ {}} $gate] $mean \
      [expr {$mean - $reference}]]
  }
}

# The tree builder sizes the buffers behind a clock gate as if the gate drove them like a tree buffer, but
# an ICGx1 into a BUFx24 is slow, so such branches come late. The first buffers behind each gate whose
# registers lie more than the tolerance after the ungated mean are made smaller, within the tree's buffers
# (listed from the smallest), to bring them nearest it. Early branches are left: trimmed with larger
# buffers too, the bank's final setup came out about 9 ps lower. The wires stay as they are, so the timer
# needs no new estimate between tries.
proc trim_gated_branches {port skip masters tolerance} {
  set db [ord::get_db]
  set groups [gate_groups $port $skip]
  set reference [mean_late_arrival [dict get $groups ungated]]
  set trimmed 0
  set worst_before 0.0
  set worst_after 0.0
  dict for {gate pins} $groups {
    if {$gate eq "ungated"} {
      continue
    }
    set before [expr {[mean_late_arrival $pins] - $reference}]
    set worst_before [expr {max($worst_before, abs($before))}]
    set buffers {}
    set output [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {$before <= $tolerance || ![llength $buffers]} {
      set worst_after [expr {max($worst_after, abs($before))}]
      continue
    }
    set best [list [[[lindex $buffers 0] getMaster] getName] $before]
    set current [lsearch -exact $masters [lindex $best 0]]
    if {$current < 0} {
      set worst_after [expr {max($worst_after, abs($before))}]
      continue
    }
    foreach master [lrange $masters 0 $current] {
      foreach buffer $buffers {
        $buffer swapMaster [$db findMaster $master]
      }
      set offset [expr {[mean_late_arrival $pins] - $reference}]
      if {abs($offset) < abs([lindex $best 1])} {
        set best [list $master $offset]
      }
    }
    foreach buffer $buffers {
      $buffer swapMaster [$db findMaster [lindex $best 0]]
    }
    set worst_after [expr {max($worst_after, abs([lindex $best 1]))}]
    incr trimmed
  }
  puts [format "late gated branches trimmed: %d, worst offset from the ungated mean %.1f ps before, %.1f ps after" \
    $trimmed $worst_before $worst_after]
}
