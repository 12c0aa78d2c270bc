# Scan flop swap and stitch by location

# Flops that get a scan twin: rising edge, no set or clear pin, not a synchronizer stage
proc scan_candidates {skip_patterns} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN?x[0-9]_ASAP7_75t_(R|L|SL)$} $master]} {
      continue
    }
    set skipped 0
    foreach pattern $skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set skipped 1
      }
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK D Q QN}} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend flops $inst
    }
  }
  return $flops
}

# Area that the flops will have once swapped
proc scan_area_increase {flops} {
  set db [ord::get_db]
  set units [[$db getTech] getDbUnitsPerMicron]
  set increase 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    set scan [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set increase [expr {$increase + double([$scan getWidth] * [$scan getHeight] - [$master getWidth] * [$master getHeight]) / $units / $units}]
  }
  return $increase
}

# Plain flop to SDFHx1. SDFHx1 has QN only, so a flop with Q gets an inverter behind it.
proc scan_swap {flops} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach old $flops {
    set name [$old getName]
    regexp {_ASAP7_75t_(\w+)$} [[$old getMaster] getName] -> vt
    set nets {}
    foreach iterm [$old getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$old getLocation]
    set orientation [$old getOrient]
    set status [$old getPlacementStatus]
    odb::dbInst_destroy $old

    set new [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    $new setOrient $orientation
    $new setLocation {*}$location
    $new setPlacementStatus $status
    foreach pin {CLK D QN VDD VSS} {
      if {[dict exists $nets $pin]} {
        [$new findITerm $pin] connect [dict get $nets $pin]
      }
    }
    if {[dict exists $nets Q]} {
      set inverted [odb::dbNet_create $block ${name}_qn]
      [$new findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_q]
      $inverter setLocation {*}$location
      $inverter setPlacementStatus $status
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    incr count
  }
  return $count
}

# Port or clock gate output that clocks a pin, through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
  }
  return ""
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops of the design, by the clock that reaches them
proc scan_flops_by_clock {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend groups [clock_source [$inst findITerm CLK]] $inst
    }
  }
  return $groups
}

# Orders flops into chains of equal length. The flops are cut into horizontal bands, one a chain;
# each band runs away from the scan pins in its lower half and back in its upper half, so that a
# chain starts and ends near the pins.
proc scan_chain_order {flops chains start_from_east} {
  set sorted {}
  foreach inst $flops {
    lappend sorted [list $inst {*}[instance_center $inst]]
  }
  set sorted [lsort -integer -index 2 $sorted]
  set total [llength $sorted]
  set order {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set band [lrange $sorted $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -index 1 [lrange $band $half end]]
    if {$start_from_east} {
      set outward [lreverse $outward]
    } else {
      set inward [lreverse $inward]
    }
    set chain {}
    foreach entry [concat $outward $inward] {
      lappend chain [lindex $entry 0]
    }
    lappend order $chain
  }
  return $order
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Hands an output port over from its constant driver to the chain's last flop
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL" && $old ne ""} {
    $bterm disconnect
  }
  $bterm connect $net
  remove_unloaded $old
}

# Removes a net that nothing reads, with the buffers and tie cells that drove only it
# A net that still has a load stops it, so a chain's new net is never taken.
proc remove_unloaded {net} {
  while {$net ne "NULL" && $net ne ""} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set net ""
    if {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
  }
}

# Connects a chain: scan input, flops QN to SI, then each block's own chain of that index, then
# the scan output
proc scan_connect {chain blocks index scan_in scan_out scan_enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set previous [port_net $scan_in]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  foreach inst $blocks {
    set input [$inst findITerm "scan_in\[$index\]"]
    set old [$input getNet]
    if {$old ne $previous} {
      if {$old ne "NULL" && $old ne ""} {
        $input disconnect
      }
      $input connect $previous
      remove_unloaded $old
    }
    set output [$inst findITerm "scan_out\[$index\]"]
    set previous [$output getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
      $output connect $previous
    }
  }
  drive_port $scan_out $previous
}

# Chains again after the clock tree

# The net that feeds a segment's first scan flop, found forward from a scan input through buffers
proc scan_head {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [$master getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "no scan flop behind [$net getName]"
    }
    set net [[$buffer findITerm Y] getNet]
  }
  error "no scan flop behind [$net getName]"
}

# Scan flop whose SI a net reaches, directly or through buffers that repair put in
proc scan_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Where a segment ends: {load flop}, the pin that takes the chain on (the first pin back from the end
# whose net has other loads, or is the flop's own output) and the scan flop that drives it through buffers
proc scan_tail_load {load} {
  set moved ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$moved eq "" && ($loads > 1 || [string match SDFH* $master])} {
      set moved $load
    }
    if {[string match SDFH* $master]} {
      return [list $moved $driver]
    }
    if {![string match BUF* $master]} {
      error "[$net getName] is driven by $master, not a scan flop or a buffer"
    }
    set load [$driver findITerm A]
  }
  error "no scan flop ahead of [[$load getNet] getName]"
}

# Flops of a segment, in order, from its head net to its last flop
proc scan_segment {head last} {
  set flops {}
  set net $head
  while 1 {
    set next [scan_next $net]
    if {$next eq "" || [llength $flops] > 100000} {
      error "the segment from [$head getName] breaks at [$net getName]"
    }
    lappend flops $next
    if {$next eq $last} {
      return $flops
    }
    set net [[$next findITerm QN] getNet]
  }
}

# Re-orders chain segments once the tree is built. Each segment is {head tail last}: the net that feeds
# its first flop, the input that its last flop drives and that last flop, as scan_tail_load gives them.
# The segments' flops are pooled, grouped by the net that clocks them (a leaf buffer or a clock gate),
# and the groups are dealt out to the segments by height, each segment keeping its length. Inside a
# segment the groups go from later clocks to earlier ones, so that a shift path captures on a clock later
# than its launch only inside one leaf and at one step in each segment.
proc scan_reorder {segments} {
  set all {}
  set lengths {}
  foreach segment $segments {
    lassign $segment head tail last
    set flops [scan_segment $head $last]
    lappend lengths [llength $flops]
    lappend all {*}$flops
  }

  # leaf groups with their centres and earliest arrivals; a level may name groups of its own
  set groups {}
  foreach inst $all {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[info exists ::scan_clock_groups] && [dict exists $::scan_clock_groups [$inst getName]]} {
      set leaf [dict get $::scan_clock_groups [$inst getName]]
    }
    dict lappend groups $leaf $inst
  }
  set ranked {}
  dict for {leaf flops} $groups {
    set xs 0
    set ys 0
    set arrivals {}
    foreach inst $flops {
      lassign [instance_center $inst] x y
      incr xs $x
      incr ys $y
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
      if {![string is double -strict $arrival]} {
        error "no clock arrives at [$inst getName]/CLK"
      }
      lappend arrivals $arrival
    }
    set count [llength $flops]
    lappend ranked [list $leaf [expr {$ys / $count}] [expr {$xs / $count}] \
      [expr {[tcl::mathop::+ {*}$arrivals] / $count}]]
  }
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  set weighted 0.0
  foreach entry $ranked {
    set weighted [expr {$weighted + [lindex $entry 3] * [llength [dict get $groups [lindex $entry 0]]]}]
  }
  set mean [expr {$weighted / [llength $all]}]
  set arrival_of {}
  set pooled {}
  foreach entry $ranked {
    lassign $entry leaf y x arrival
    dict set arrival_of $leaf $arrival
    foreach inst [dict get $groups $leaf] {
      lappend pooled [list $inst $leaf]
    }
  }

  # segments in order, a leaf's share of a segment by its clock arrival, nearest flop next
  set block [ord::get_db_block]
  set old {}
  set first 0
  set index 0
  foreach segment $segments length $lengths {
    lassign $segment head tail last
    set share {}
    foreach entry [lrange $pooled $first [expr {$first + $length - 1}]] {
      lassign $entry inst leaf
      dict lappend share $leaf $inst
    }
    incr first $length
    set leaves [lsort -real -decreasing -index 1 [lmap leaf [dict keys $share] {
      list $leaf [dict get $arrival_of $leaf]
    }]]
    # The segment starts at the group just below the mean arrival and ends at the one just above it, so
    # that its ports and its neighbours, which are timed from about the mean, see small steps. The one
    # step up, from the earliest group to the latest, lies inside the segment.
    set split 0
    while {$split < [llength $leaves] && [lindex $leaves $split 1] > $mean} {
      incr split
    }
    set leaves [concat [lrange $leaves $split end] [lrange $leaves 0 [expr {$split - 1}]]]
    set chain {}
    set position [scan_net_position $head]
    foreach entry $leaves {
      set left [dict get $share [lindex $entry 0]]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [instance_center [lindex $left $i]] x y
          set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend chain $inst
        set position [instance_center $inst]
      }
    }

    # The new order's connections go straight from each flop's output to the next one's SI.
    foreach inst $chain {
      lappend old [[[$inst findITerm SI] getNet] getName]
      [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    lappend old [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
    puts "scan reorder: segment $index, [llength $chain] flops in [dict size $share] clock groups"
    incr index
  }

  # Buffers that fed only the old order's scan inputs are removed once every segment is connected.
  foreach name [lsort -unique $old] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne ""} {
      remove_unloaded $net
    }
  }
}

# Centre of a net's driver, or of its port
proc scan_net_position {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [instance_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}
