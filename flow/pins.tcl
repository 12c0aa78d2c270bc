# Pin placement along one edge of the die

# Ports whose names fit the patterns, in the patterns' order and then by bit
proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - bit
      if {$bit eq ""} {
        set bit 0
      }
      if {[string match $pattern $base] && $name ni $ports} {
        lappend matched [list $name $base $bit]
      }
    }
    foreach entry [lsort -integer -index 2 [lsort -index 1 $matched]] {
      lappend ports [lindex $entry 0]
    }
  }
  return $ports
}

# Spreads the ports evenly from one point to another along an edge, on the layer's tracks.
# Layers alternate pin by pin when several are given. A pin is as wide as its layer's wires.
proc place_pin_row {ports edge from to layers pin_depth} {
  set count [llength $ports]
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    if {$count == 1} {
      set position [expr {($from + $to) / 2.0}]
    } else {
      set position [expr {$from + $i * ($to - $from) / double($count - 1)}]
    }
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set grid [track_grid $layer [expr {$edge in {east west} ? "y" : "x"}]]
    lassign $grid offset pitch
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set key $layer:[format %.3f $position]
    if {$key in $used} {
      error "ports too dense on the $edge edge near $position"
    }
    lappend used $key
    switch $edge {
      east {set location [list [expr {[$die xMax] / double($units)}] $position]}
      west {set location [list [expr {[$die xMin] / double($units)}] $position]}
      north {set location [list $position [expr {[$die yMax] / double($units)}]]}
      south {set location [list $position [expr {[$die yMin] / double($units)}]]}
    }
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($units)}]
    set size [expr {$edge in {east west} ? [list $pin_depth $width] : [list $width $pin_depth]}]
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}

# Offset and pitch of a layer's tracks across the given axis, in um
proc track_grid {layer axis} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "y"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  return [list [expr {$origin / double($units)}] [expr {$pitch / double($units)}]]
}

# Places the ports one after another beyond a placed pin, a step apart along its edge, on the same layer
# and the layer's tracks. The placed pins stay where they are, so rows placed earlier keep their places.
proc place_pins_beyond {ports after step pin_depth} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bpin [lindex [[$block findBTerm $after] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  set across [expr {$edge in {east west}}]
  lassign [track_grid $layer [expr {$across ? "y" : "x"}]] offset pitch

  # centres of the pins already on this layer, to keep off their tracks
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach placed [$bterm getBPins] {
      foreach shape [$placed getBoxes] {
        if {[[$shape getTechLayer] getName] eq $layer} {
          lappend taken [expr {$across ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }
  }

  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($units)}]
  set size [expr {$across ? [list $pin_depth $width] : [list $width $pin_depth]}]
  set position [expr {$across ? $y : $x}]
  foreach port $ports {
    set position [expr {$position + $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    if {round($position * $units) in $taken} {
      error "track at $position on $layer already holds a pin"
    }
    lappend taken [expr {round($position * $units)}]
    switch $edge {
      east {set location [list [expr {[$die xMax] / double($units)}] $position]}
      west {set location [list [expr {[$die xMin] / double($units)}] $position]}
      north {set location [list $position [expr {[$die yMax] / double($units)}]]}
      south {set location [list $position [expr {[$die yMin] / double($units)}]]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}
