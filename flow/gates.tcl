# Flow gates: a stage stops here rather than hand on a design that later checks would reject

proc gate_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "gate: the constraints leave endpoints unconstrained, registers unclocked or loops uncut"
  }
  puts "gate constraints: every endpoint constrained"
}

proc gate_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "gate: macro [$inst getName] is not fixed in place"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "gate: macro [$inst getName] lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "gate: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "gate: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "gate macros: [llength $macros] inside the die, on the grid, apart"
}

proc gate_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin without a net: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "gate: $open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "gate supplies: every supply pin on a net"
}
