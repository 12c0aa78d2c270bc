# Crosstalk cures of the top's electrical repair, net by net: the repair is run on the global routes as the
# flow runs it, and each buffer it adds is traced back to the net it was put on.

set corners {slow fast}
source flow/read_corners.tcl
source flow/top_settings.tcl
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
early_branch_to_core_clk
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -global_routing
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL cure reading: $message"
  exit 1
}

# bank outlines
set banks {}
foreach place $bank_places {
  set box [[$block findInst [lindex $place 0]] getBBox]
  lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $banks] != 4} {
  fail "found [llength $banks] banks"
}

# Length of a guide box's overlap with the banks, in um
proc over_banks {box} {
  set length 0.0
  foreach bank $::banks {
    lassign $bank x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set length [expr {$length + max($dx, $dy) / double($::units)}]
    }
  }
  return $length
}

# facts of every signal net before repair
set facts {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver ""
  set source ""
  set bank_pins 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[string match u_bank* [[$iterm getInst] getName]]} {
      incr bank_pins
    }
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      set source [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port"
      set source [$bterm getName]
    } else {
      incr loads
    }
  }
  set guide_length 0.0
  set over 0.0
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guide_length [expr {$guide_length + max([$box dx], [$box dy]) / double($units)}]
    set over [expr {$over + [over_banks $box]}]
    dict set layers [[$guide getLayer] getName] 1
  }
  dict set facts [$net getName] [list $driver $loads $bank_pins $guide_length $over [lsort [dict keys $layers]] $source]
}
puts "nets read: [dict size $facts]"
if {[dict size $facts] == 0} {
  fail "no signal nets"
}

# the flow's electrical repair at global route
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# each new buffer, traced back through other new buffers to the net it was put on
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}
set cured {}
dict for {name inst} $added {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![dict exists $added [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict incr cured [$net getName]
}
set untraced 0
dict for {name count} $cured {
  if {![dict exists $facts $name]} {
    incr untraced $count
  }
}
puts "buffers added: [dict size $added], on [dict size $cured] nets, $untraced of them on no net read before"

# classes
set classes {}
set lines {}
dict for {name count} $cured {
  if {![dict exists $facts $name]} {
    continue
  }
  lassign [dict get $facts $name] driver loads bank_pins length over layers
  # A route that meets a bank pin overlaps the bank by the pin's own routing cell, so a crossing counts
  # from 10 um over the banks.
  if {$bank_pins > 0 && $over > 10.0} {
    set class "meets a bank pin, and crosses a bank"
  } elseif {$bank_pins > 0} {
    set class "meets a bank pin"
  } elseif {$over > 10.0} {
    set class "crosses a bank only"
  } else {
    set class "among the banks only"
  }
  dict lappend classes $class [list $name $count $driver $loads $length $over [lindex $layers end]]
  lappend lines [format "%-48s %-30s %3d %-24s %3d %8.1f %8.1f %s" $name $class $count $driver $loads $length $over $layers]
}
puts [format "%-32s %6s %8s %10s %10s %s" class nets buffers "length" "over bank" "top layers and drivers"]
dict for {class rows} $classes {
  set buffers [tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]]
  set lengths [lsort -real [lmap row $rows {lindex $row 4}]]
  set overs [lsort -real [lmap row $rows {lindex $row 5}]]
  set tops {}
  set drivers {}
  foreach row $rows {
    dict incr tops [lindex $row 6]
    dict incr drivers [regsub {_ASAP7_75t_.*} [lindex $row 2] {}]
  }
  set drivers [lrange [lsort -integer -decreasing -stride 2 -index 1 $drivers] 0 9]
  puts [format "%-32s %6d %8d %10.1f %10.1f %s; %s" $class [llength $rows] $buffers \
    [lindex $lengths [expr {[llength $lengths] / 2}]] [lindex $overs [expr {[llength $overs] / 2}]] \
    [lsort -stride 2 $tops] $drivers]
}
if {[info exists ::env(NETS)]} {
  set file [open $::env(NETS) w]
  puts $file [join [lsort $lines] \n]
  close $file
}
if {[info exists ::env(ALL_NETS)]} {
  set file [open $::env(ALL_NETS) w]
  dict for {name fact} $facts {
    lassign $fact driver loads bank_pins length over layers source
    set count [expr {[dict exists $cured $name] ? [dict get $cured $name] : 0}]
    puts $file [format "%s %d %s %d %d %.1f %.1f %s %s" $name $count $driver $loads $bank_pins $length $over [join $layers ,] $source]
  }
  close $file
}
puts "PASS cure reading"
