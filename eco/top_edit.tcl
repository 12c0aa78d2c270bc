# ECO of the routed top: copy the changed cones, sweep the dead cells, place and route the change

set flow $::env(FLOW)
set corners {slow fast}
source $flow/read_corners.tcl
source $::env(ECO_SETTINGS)
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
set_dont_use $dont_use
set block [ord::get_db_block]

remove_fillers
set start_cells [llength [$block getInsts]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# cells that drove nothing before the change
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [drives_nothing $inst]} {
    puts "eco unloaded at start [$inst getName] [[$inst getMaster] getName]"
  }
}

# Each cone end gets a tap buffer beside its driver, so that the new cones load the end's net, which
# often carries a critical path of the release, with one small input instead of several gates and wires.
source $::env(CONES)
set touched [dict create]
set net_of [dict create]
set db [ord::get_db]
set tap_master [$db findMaster $tap_buffer]
set taps {}
dict for {name end} $ends {
  if {[lindex $end 0] eq "port"} {
    set bterm [$block findBTerm [lindex $end 1]]
    set net [$bterm getNet]
    set box [$bterm getBBox]
  } else {
    set inst [$block findInst [lindex $end 1]]
    if {$inst eq "NULL"} {
      error "cone end [lindex $end 1] is not in the routed top"
    }
    set net [[$inst findITerm [lindex $end 2]] getNet]
    set box [$inst getBBox]
  }
  if {$net eq "NULL"} {
    error "cone end $end has no net in the routed top"
  }
  set tap [odb::dbInst_create $block $tap_master eco_fold_tap_[llength $taps]]
  set tap_net [odb::dbNet_create $block eco_fold_tap_net_[llength $taps]]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus PLACED
  lappend taps $tap
  dict set net_of $name $tap_net
  dict set touched [$net getName] $net
}
puts "eco tap buffers [llength $taps]"

set new_cells {}
set count 0
dict for {name cell} $cells {
  lassign $cell master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco_fold_[incr count]]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block eco_fold_net_[dict size $net_of]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
}

# changed registers onto their new cones
foreach root $roots {
  lassign $root register_name net_name
  set data [[$block findInst $register_name] findITerm D]
  set old [$data getNet]
  dict set touched [$old getName] $old
  $data disconnect
  $data connect [dict get $net_of $net_name]
}
puts "eco cells added [llength $new_cells], registers moved to new cones [llength $roots]"

# sweep cells that drive nothing
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

set swept [dict create]
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      continue
    }
    if {[drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    dict set swept [$inst getName] [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend nets [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set touched [$net getName] $net
      }
    }
  }
}
set swept_new 0
dict for {name master} $swept {
  if {[string match eco_fold_* $name]} {
    incr swept_new
  }
}
puts "eco cells swept [dict size $swept], of them new [expr {$swept_new}]"
set kinds [dict create]
dict for {name master} $swept {
  dict incr kinds $master
}
dict for {master number} $kinds {
  puts "  swept $master $number"
}
dict for {name master} $swept {
  if {![string match _* $name] && ![string match eco_fold_* $name]} {
    puts "  swept by name $name $master"
  }
}

# Place each new cell at the mean of the pins it connects to, new cells by their latest place, then
# legalise with the old cells locked.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set live_cells {}
foreach inst $new_cells {
  if {![dict exists $swept [$inst getName]]} {
    lappend live_cells $inst
  }
}
foreach inst $live_cells {
  $inst setLocation $centre_x $centre_y
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $live_cells {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        set box [$owner getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
    }
    if {$pins > 0} {
      $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
    }
    $inst setPlacementStatus PLACED
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match eco_fold_* [$inst getName]] == 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(RESULTS)/1_edit.odb

# Nets whose pins changed are routed again from their guides.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco nets with wires destroyed $rerouted, touched [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
puts "eco cells at start $start_cells, now [llength [$block getInsts]]"
write_db $::env(RESULTS)/2_route.odb
