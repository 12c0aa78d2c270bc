# Spare cell islands, fixed on rows after global placement and the scan stitch, before legal placement

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# fixed cells, and macros with their halos
set spare_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL" && $halo ne ""} {
    set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  lappend spare_obstacles $edges
}

# rows by height: {y orientation x0 x1 site_width height}
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend spare_rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [$site getWidth] [$site getHeight]]
}
set spare_rows [lsort -integer -index 0 $spare_rows]

# First free x at or after x in a row for a cell of the given width, on the row's sites
proc spare_free_x {row x width} {
  lassign $row y orientation x0 x1 site height
  set x [expr {$x0 + int(ceil(double($x - $x0) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::spare_obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y + $height && $y < $by1 && $bx0 < $x + $width && $x < $bx1} {
        set x [expr {$x0 + int(ceil(double($bx1 - $x0) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > $x1} {
    return ""
  }
  return $x
}

# The rows of an island: consecutive rows that contain the centre, with their middle nearest to it
proc spare_island_rows {x y count} {
  set candidates {}
  foreach row $::spare_rows {
    lassign $row row_y orientation x0 x1
    if {$x0 <= $x && $x < $x1} {
      lappend candidates $row
    }
  }
  set best {}
  for {set first 0} {$first + $count <= [llength $candidates]} {incr first} {
    set rows [lrange $candidates $first [expr {$first + $count - 1}]]
    set height [lindex $rows 0 5]
    if {[lindex $rows end 0] - [lindex $rows 0 0] != ($count - 1) * $height} {
      continue
    }
    set distance [expr {abs(([lindex $rows 0 0] + [lindex $rows end 0] + $height) / 2 - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $rows]
    }
  }
  if {![llength $best]} {
    error "spares: no $count rows in a column at [expr {$x / double($::units)}] um"
  }
  return [lindex $best 1]
}

set record [open $::env(RESULTS)/spares.txt w]
puts $record "# Spare cells as the spare stage placed them: island index clock x0 y0 x1 y1 (um), then cell name master x y orientation (database units)"
set spare_count 0
set island 0
foreach centre [spare_island_centres $spare_regions] {
  lassign $centre x y clock region
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  set prefix [format spare_%02d $island]
  set cells [spare_island_cells $island]

  # widest cells first, each to the row with the least width so far
  set rows [spare_island_rows $x $y $spare_island_rows]
  set loads [lrepeat [llength $rows] 0]
  set members [lrepeat [llength $rows] {}]
  set sized {}
  foreach cell $cells {
    lappend sized [list {*}$cell [[$db findMaster [lindex $cell 1]] getWidth]]
  }
  foreach cell [lsort -integer -decreasing -index 3 $sized] {
    set least 0
    for {set i 1} {$i < [llength $rows]} {incr i} {
      if {[lindex $loads $i] < [lindex $loads $least]} {
        set least $i
      }
    }
    lset loads $least [expr {[lindex $loads $least] + [lindex $cell 3]}]
    lset members $least [concat [lindex $members $least] [list $cell]]
  }

  # each row's cells side by side, centred on the island
  set box {}
  foreach row $rows load $loads row_cells $members {
    set cursor [expr {$x - $load / 2}]
    foreach cell $row_cells {
      lassign $cell name cell_name tie width
      set spot [spare_free_x $row $cursor $width]
      if {$spot eq ""} {
        error "spares: no room for $name in the row at [expr {[lindex $row 0] / double($units)}] um"
      }
      set inst [odb::dbInst_create $block [$db findMaster $cell_name] $name]
      $inst setOrient [lindex $row 1]
      $inst setLocation $spot [lindex $row 0]
      $inst setPlacementStatus FIRM
      set cell_box [$inst getBBox]
      set edges [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
      lappend spare_obstacles $edges
      if {![llength $box]} {
        set box $edges
      }
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      set cursor [expr {$spot + $width}]
    }
  }

  # ties, then every input on its tie and each flop's clock on its domain's root net
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  [[$block findInst ${prefix}_tiehi] findITerm H] connect $high
  [[$block findInst ${prefix}_tielo] findITerm L] connect $low
  set clock_net [[$block findBTerm $clock] getNet]
  foreach cell $cells {
    lassign $cell name cell_name tie
    set inst [$block findInst $name]
    if {$tie eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [expr {$tie eq "high" ? $high : $low}]
      }
    }
  }

  # Repairs must leave the spares alone. A flop under dont_touch would stop the tree builder, so the
  # flops are only fixed in place.
  foreach cell $cells {
    lassign $cell name cell_name
    set inst [$block findInst $name]
    if {![string match SDF* $cell_name]} {
      $inst setDoNotTouch 1
    }
    set location [$inst getLocation]
    puts $record "cell $name $cell_name [lindex $location 0] [lindex $location 1] [$inst getOrient]"
    incr spare_count
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts $record [format "island %02d %s %s %.3f %.3f %.3f %.3f" $island $region $clock \
    {*}[lmap value $box {expr {$value / double($units)}}]]
  incr island
}
close $record

set design_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAP_|PHY_EDGE_ROW_|spare_)} [$inst getName]]} {
    incr design_cells
  }
}
puts [format "spares: %d islands, %d cells, %.2f%% of the %d placed cells of the design" $island $spare_count \
  [expr {100.0 * $spare_count / $design_cells}] $design_cells]
