# Metal-only fix of a routed level: each new gate taken from a free spare, touched nets routed again

set flow $::env(FLOW)
source $::env(ECO_HOOKS)
set corners {slow fast}
source $flow/read_corners.tcl
source $::env(LEVEL_SETTINGS)
if {[info exists ::env(BANK_LEF)]} {
  read_lef $::env(BANK_LEF)
  foreach corner $corners {
    read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
  }
}
read_db $::env(START)
metal_fix_policy
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# every cell as it stands, to show at the end that none was added, moved, resized or removed
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set start_state [cell_state $block]

# fix description: gate and cut statements
namespace eval fix {
  variable gates {}
  variable cuts {}
  proc gate {name kind inputs output} {
    variable gates
    lappend gates [list $name $kind $inputs $output]
  }
  proc cut {inst pin} {
    variable cuts
    lappend cuts [list $inst $pin]
  }
}
namespace eval fix [list source $::env(FIX)]
if {[llength $fix::gates] == 0 && [llength $fix::cuts] == 0} {
  error "the fix $::env(FIX) holds no gate and no cut"
}

proc find_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "the fix names $inst_name, which is not in the start layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc terminal_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend points [centre [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [centre [$bterm getBBox]]
  }
  return $points
}

# An inverter of the design whose input is on the net, the nearest to a point
proc inverter_output {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]] \
      || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no inverter is loaded by net [$net getName]"
  }
  foreach iterm [[lindex $best 1] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# References, resolved on the start layout before any edit: {pin INST PIN} is the net on that pin,
# {port NAME} the port's net, {inverse REF} the output of an existing inverter loaded by REF's net (the one
# nearest to the gate's output), {gate NAME} another new gate's output, and high or low keep the spare's
# input on its island's tie net. Net names change from build to build, so {net NAME} serves tests only.
proc resolve {block ref anchor} {
  switch -- [lindex $ref 0] {
    high - low {
      return [list tie [lindex $ref 0]]
    }
    gate {
      return [list gate [lindex $ref 1]]
    }
    pin {
      set net [[find_iterm $block [lindex $ref 1] [lindex $ref 2]] getNet]
    }
    net {
      set net [$block findNet [lindex $ref 1]]
    }
    inverse {
      lassign [resolve $block [lindex $ref 1] $anchor] kind net
      if {$kind ne "net"} {
        error "reference $ref: only a net has an inverse"
      }
      set net [inverter_output $net $anchor]
    }
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $ref 1] in the start layout"
      }
      set net [$bterm getNet]
      # a port that nothing reads may stand without a net
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $ref 1]]
        $bterm connect $net
      }
    }
    default {
      error "unknown reference $ref"
    }
  }
  if {$net eq "NULL"} {
    error "reference $ref has no net in the start layout"
  }
  return [list net $net]
}

set kinds {}
foreach {kind cell count tie} $spare_mix {
  lappend kinds $kind
}
set resolved [dict create]
foreach gate $fix::gates {
  lassign $gate name kind inputs output
  if {$kind ni $kinds} {
    error "gate $name: the islands hold no kind $kind (they hold $kinds)"
  }
  set anchor {}
  switch -- [lindex $output 0] {
    pin {
      set iterm [find_iterm $block [lindex $output 1] [lindex $output 2]]
      dict set resolved $name output [list pin $iterm]
      set anchor [centre [[$iterm getInst] getBBox]]
    }
    net - port {
      dict set resolved $name output [resolve $block $output {0 0}]
      set anchor [lindex [terminal_points [lindex [dict get $resolved $name output] 1]] 0]
    }
    default {
      dict set resolved $name output {}
    }
  }
  foreach {pin ref} $inputs {
    if {$anchor eq ""} {
      set anchor {0 0}
    }
    dict set resolved $name input $pin [resolve $block $ref $anchor]
  }
}

# Spares: spare_<island>_<kind>_<n>, inputs on the island's tie nets spare_<island>_high and _low. A spare
# is free while every input but the clock sits on a tie net and its output loads nothing.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[$net getSigType] ne "CLOCK" && ![regexp {^spare_\d+_(high|low)$} [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> island kind]} {
    incr spare_count
    if {[spare_is_free $inst]} {
      dict lappend spares $kind [list $inst $island]
    }
  }
}
puts "spares in the start layout $spare_count, free by kind: [dict map {kind list} $spares {llength $list}]"

# Each gate takes the free spare of its kind nearest to the centroid of the pins it joins, provided that
# every net it joins has a terminal within reach of the spare, and every pin it drives lies within reach.
set wire_reach 50.0
set taken [dict create]
set placed [dict create]
set allocation {}
foreach gate $fix::gates {
  lassign $gate name kind inputs output
  set near {}
  set far {}
  dict for {pin source} [dict get $resolved $name input] {
    if {[lindex $source 0] eq "net"} {
      lappend near [terminal_points [lindex $source 1]]
    } elseif {[lindex $source 0] eq "gate" && [dict exists $placed [lindex $source 1]]} {
      lappend near [list [dict get $placed [lindex $source 1]]]
    }
  }
  set target [dict get $resolved $name output]
  if {[lindex $target 0] eq "pin"} {
    lappend far [centre [[[lindex $target 1] getInst] getBBox]]
  } elseif {[lindex $target 0] eq "net"} {
    lappend far {*}[terminal_points [lindex $target 1]]
  }

  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach group $near {
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0] / double([llength $group])}]
      set sum_y [expr {$sum_y + [lindex $point 1] / double([llength $group])}]
    }
    incr count
  }
  foreach point $far {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
  if {$count == 0} {
    error "gate $name joins nothing in the start layout"
  }
  set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  if {![dict exists $spares $kind]} {
    error "gate $name: no free spare of kind $kind in the start layout"
  }
  set best {}
  foreach candidate [dict get $spares $kind] {
    lassign $candidate inst island
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set reach 0.0
    foreach group $near {
      set nearest Inf
      foreach point $group {
        set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
      }
      set reach [expr {max($reach, $nearest / $units)}]
    }
    foreach point $far {
      set reach [expr {max($reach, (abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / $units)}]
    }
    set distance [expr {(abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1])) / $units}]
    if {$reach <= $wire_reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $candidate $distance $reach]
    }
  }
  if {$best eq ""} {
    error "gate $name: no free $kind spare within $wire_reach um of every net it joins"
  }
  lassign $best candidate distance reach
  lassign $candidate inst island
  dict set taken [$inst getName] $name
  dict set placed $name [centre [$inst getBBox]]
  lappend allocation [list $name $kind $inst $island $distance $reach]
}

# allocation record
set record [open $::env(RESULTS)/allocation.txt w]
puts $record "# gate kind spare master island x_um y_um centroid_distance_um reach_um"
foreach entry $allocation {
  lassign $entry name kind inst island distance reach
  lassign [centre [$inst getBBox]] x y
  set line [format "%s %s %s %s %s %.3f %.3f %.2f %.2f" $name $kind [$inst getName] [[$inst getMaster] getName] \
    $island [expr {$x / $units}] [expr {$y / $units}] $distance $reach]
  puts $record $line
  puts "allocated $line"
}
close $record

# Spare gates and their tie nets are dont_touch, which the database's edits refuse, so the mark is lifted
# around each edit, from the pin's cell, its net and the net it joins.
proc with_touch {iterm script {joined NULL}} {
  set objects [list [$iterm getInst] [$iterm getNet] $joined]
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && $object ne ""} {
      lappend held [list $object [$object isDoNotTouch]]
      $object setDoNotTouch 0
    }
  }
  uplevel 1 $script
  foreach entry $held {
    lassign $entry object mark
    $object setDoNotTouch $mark
  }
}

# reconnection, in the incremental routing session
global_route -start_incremental
set touched [dict create]

foreach cut $fix::cuts {
  set iterm [find_iterm $block {*}$cut]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
  with_touch $iterm {$iterm disconnect}
  puts "cut [join $cut /]"
}

set gate_nets [dict create]
foreach entry $allocation {
  lassign $entry name kind inst island
  set out_iterm {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_iterm $iterm
    }
  }
  set old [$out_iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    with_touch $out_iterm {$out_iterm disconnect}
  }
  set target [dict get $resolved $name output]
  if {[lindex $target 0] eq "net"} {
    set net [lindex $target 1]
  } else {
    set net [odb::dbNet_create $block metal_fix_$name]
    if {[lindex $target 0] eq "pin"} {
      set pin [lindex $target 1]
      set old [$pin getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
      }
      with_touch $pin {
        $pin disconnect
        $pin connect $net
      } $net
    }
  }
  with_touch $out_iterm {$out_iterm connect $net} $net
  dict set touched [$net getName] $net
  dict set gate_nets $name $net
}

foreach entry $allocation {
  lassign $entry name kind inst island
  dict for {pin source} [dict get $resolved $name input] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "gate $name: [[$inst getMaster] getName] has no input $pin"
    }
    switch -- [lindex $source 0] {
      tie {
        set net [$block findNet spare_${island}_[lindex $source 1]]
      }
      gate {
        set net [dict get $gate_nets [lindex $source 1]]
      }
      net {
        set net [lindex $source 1]
      }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
    }
    with_touch $iterm {
      $iterm disconnect
      $iterm connect $net
    } $net
    dict set touched [$net getName] $net
  }
}

# every touched net with a load has exactly one driver
dict for {name net} $touched {
  set drivers [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  set loads [llength [$net getBTerms]]
  incr loads -$drivers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 && $drivers != 1} {
    error "net $name has $drivers drivers after the fix"
  }
}

# Touched nets lose their wires and are routed again from incremental global routes.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "metal fix nets touched [dict size $touched], wires destroyed $rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion.rpt
detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1 {*}[metal_route_options]

# no cell added, moved, resized or removed
set changed 0
set end_state [cell_state $block]
dict for {name state} $start_state {
  if {![dict exists $end_state $name]} {
    puts "cell removed $name"
    incr changed
  } elseif {[dict get $end_state $name] ne $state} {
    puts "cell changed $name: $state to [dict get $end_state $name]"
    incr changed
  }
}
dict for {name state} $end_state {
  if {![dict exists $start_state $name]} {
    puts "cell added $name $state"
    incr changed
  }
}
if {$changed > 0} {
  error "the metal fix changed $changed cells"
}
puts "metal fix cells unchanged [dict size $end_state]"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# The technology LEF gives vias no resistance, so each cut takes the platform's estimate, as sign-off's
# extraction does.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
