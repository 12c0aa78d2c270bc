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
