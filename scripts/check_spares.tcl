# Spare cells of a placed or final layout against the spare stage's record and the level's settings

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(BANK_LEF)]} {
  read_lef $::env(BANK_LEF)
}

proc stop {message} {
  puts "FAIL spares: $message"
  exit 1
}

set failures 0
proc verdict {condition message {examples {}}} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    foreach example [lrange $examples 0 4] {
      puts "  $example"
    }
    if {[llength $examples] > 5} {
      puts "  and [expr {[llength $examples] - 5}] more"
    }
    incr ::failures
  }
}

if {[catch {read_db $::env(DB)} message]} {
  stop $message
}
if {[catch {source $::env(SETTINGS)} message]} {
  stop "settings: $message"
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# the stage's record
if {[catch {open $::env(RECORD)} file]} {
  stop $file
}
set islands {}
set recorded {}
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^island (\d\d) (\S+) (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> index region clock]} {
    dict set islands [scan $index %d] [list $region $clock]
  } elseif {[regexp {^cell (spare_\S+) (\S+) (-?\d+) (-?\d+) (\S+)$} $line -> name master x y orientation]} {
    dict set recorded $name [list $master $x $y $orientation]
  } else {
    close $file
    stop "line $number of $::env(RECORD) is not understood: $line"
  }
}
close $file
if {[dict size $islands] == 0} {
  stop "no island in $::env(RECORD)"
}

# the record against the mix
set expected {}
set problems {}
dict for {island fields} $islands {
  foreach cell [spare_island_cells $island] {
    lassign $cell name master tie
    dict set expected $name [list $island $master $tie]
    if {![dict exists $recorded $name]} {
      lappend problems "$name is in the mix but not in the record"
    } elseif {[lindex [dict get $recorded $name] 0] ne $master} {
      lappend problems "$name is recorded as [lindex [dict get $recorded $name] 0], the mix has $master"
    }
  }
}
foreach name [dict keys $recorded] {
  if {![dict exists $expected $name]} {
    lappend problems "$name is recorded but in no island of the mix"
  }
}
set grid [llength [spare_island_centres $spare_regions]]
if {$grid != [dict size $islands]} {
  lappend problems "the settings' grid has $grid islands, the record [dict size $islands]"
}
verdict {![llength $problems]} "record: [dict size $islands] islands of [llength [spare_island_cells 0]] cells, as the grid and the mix give them" $problems

# place, orientation, cell and status as recorded
set problems {}
set spares {}
dict for {name fields} $recorded {
  lassign $fields master x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    lappend problems "$name is missing"
    continue
  }
  dict set spares $name $inst
  set location [$inst getLocation]
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "$name is [[$inst getMaster] getName], recorded as $master"
  }
  if {[lindex $location 0] != $x || [lindex $location 1] != $y || [$inst getOrient] ne $orientation} {
    lappend problems "$name is at $location [$inst getOrient], recorded at $x $y $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
}
verdict {![llength $problems]} "place: every spare at its recorded place, orientation and cell, fixed" $problems

# Repairs leave dont_touch cells and nets alone. The flops are fixed only, since the tree builder must
# connect their clock pins.
set problems {}
dict for {name inst} $spares {
  if {![string match SDF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend problems "$name is not dont_touch"
  }
}
dict for {island fields} $islands {
  foreach level {high low} {
    set net [$block findNet [format spare_%02d_%s $island $level]]
    if {$net ne "NULL" && $net ne "" && ![$net isDoNotTouch]} {
      lappend problems "[$net getName] is not dont_touch"
    }
  }
}
verdict {![llength $problems]} "dont_touch: every spare but the flops, and every tie net" $problems

# The clock pin's source through buffers and inverters alone: the port's name, or what stopped the trace
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    if {[string match clock_early_* [$driver getName]] || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "a chain of 64 cells"
}

# inputs on their island's ties, clocks on their domain's tree, outputs open
set input_problems {}
set output_problems {}
set clock_problems {}
set flops 0
dict for {name inst} $spares {
  lassign [dict get $expected $name] island master tie
  set prefix [format spare_%02d $island]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$tie eq ""} {
        set wanted [expr {[string match TIEHI* $master] ? "${prefix}_high" : "${prefix}_low"}]
        if {$net eq "NULL" || $net eq "" || [$net getName] ne $wanted} {
          lappend input_problems "$name/$pin does not drive $wanted"
        }
      } elseif {$net ne "NULL" && $net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loads {}
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend loads [[$other getInst] getName]/[[$other getMTerm] getName]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads "port [$bterm getName]"
        }
        lappend output_problems "$name/$pin drives [$net getName] to [lrange $loads 0 2]"
      }
    } elseif {$pin eq "CLK"} {
      incr flops
      set clock [lindex [dict get $islands $island] 1]
      set root [clock_root $iterm]
      if {$root ne $clock} {
        lappend clock_problems "$name/CLK reaches $root, not $clock through buffers"
      }
    } else {
      set wanted ${prefix}_$tie
      if {$net eq "NULL" || $net eq "" || [$net getName] ne $wanted} {
        lappend input_problems "$name/$pin is on [expr {$net eq "NULL" || $net eq "" ? "no net" : [$net getName]}], not $wanted"
      }
    }
  }
}

# tie nets carry their island's spares alone
dict for {island fields} $islands {
  foreach level {high low} {
    set net [$block findNet [format spare_%02d_%s $island $level]]
    if {$net eq "NULL" || $net eq ""} {
      lappend input_problems "[format spare_%02d_%s $island $level] is missing"
      continue
    }
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {![dict exists $expected $owner] || [lindex [dict get $expected $owner] 0] != $island} {
        lappend input_problems "[$net getName] also reaches $owner/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend input_problems "[$net getName] reaches a port"
    }
  }
}
verdict {![llength $input_problems]} "inputs: every spare input on a tie of its island, and the ties on nothing else" $input_problems
verdict {![llength $output_problems]} "outputs: every spare output open" $output_problems
verdict {![llength $clock_problems] && $flops == [dict size $islands]} \
  "clocks: $flops spare flops, each on its domain's root or tree through buffers alone, no clock gate or early tap" $clock_problems

# counts, the spares apart from the design's cells
set design_cells 0
set by_cell {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAP_|PHY_EDGE_ROW_)} [$inst getName]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[dict exists $spares [$inst getName]]} {
    dict incr by_cell [$master getName]
  } else {
    incr design_cells
  }
}
puts "spares by cell: [join [lmap {cell count} $by_cell {string cat $cell " " $count}] {, }]"
set share [expr {100.0 * [dict size $spares] / $design_cells}]
verdict {$share >= 0.5 && $share <= 2.0} [format "count: %d spares in %d islands, %.2f%% of %d placed cells (taps, end caps, fill and spares aside), about 1%% wanted" \
  [dict size $spares] [dict size $islands] $share $design_cells]

# island boxes from the cells in place
set boxes {}
dict for {name inst} $spares {
  set island [lindex [dict get $expected $name] 0]
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $island]} {
    set old [dict get $boxes $island]
    set edges [list [expr {min([lindex $old 0], [lindex $edges 0])}] [expr {min([lindex $old 1], [lindex $edges 1])}] \
      [expr {max([lindex $old 2], [lindex $edges 2])}] [expr {max([lindex $old 3], [lindex $edges 3])}]]
  }
  dict set boxes $island $edges
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc microns {box} {
  return [lmap value $box {expr {round($value * $::units)}}]
}

# islands inside the logic area, clear of the margin strips and of macros with their halos
set keepouts {}
foreach strip $spare_margin_strips {
  lappend keepouts [list "margin strip [lindex $strip 0]" [microns [lrange $strip 1 4]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$halo ne "NULL" && $halo ne ""} {
      set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend keepouts [list "[$inst getName] with its halo" $edges]
  }
}
set problems {}
dict for {island box} $boxes {
  set within 0
  foreach area $spare_logic_area {
    set area_box [microns [lrange $area 1 4]]
    if {[inside [lindex $box 0] [lindex $box 1] $area_box] && [inside [lindex $box 2] [lindex $box 3] $area_box]} {
      set within 1
    }
  }
  if {!$within} {
    lappend problems [format "island %02d lies outside the logic area" $island]
  }
  foreach keepout $keepouts {
    if {[overlap $box [lindex $keepout 1]]} {
      lappend problems [format "island %02d overlaps %s" $island [lindex $keepout 0]]
    }
  }
}
verdict {![llength $problems]} "islands: each inside the logic area, off the margin strips and macro halos" $problems

# Reach: the Manhattan distance from a cell's centre to the nearest island's box, the box around the
# island's cells, zero inside it
proc reach {x y} {
  set best ""
  dict for {island box} $::boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $island]
    }
  }
  return $best
}
set zones {}
foreach area $spare_logic_area {
  lappend zones [list logic [lindex $area 0] [microns [lrange $area 1 4]]]
}
foreach strip $spare_margin_strips {
  lappend zones [list strip [lindex $strip 0] [microns [lrange $strip 1 4]]]
}
set worst {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(TAP_|PHY_EDGE_ROW_)} $name] || [regexp {^(FILLER|DECAP)} [$master getName]] ||
      [dict exists $spares $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set zone "elsewhere"
  foreach candidate $zones {
    if {[inside $x $y [lindex $candidate 2]]} {
      set zone "[lindex $candidate 0] [lindex $candidate 1]"
      break
    }
  }
  lassign [reach $x $y] distance island
  dict incr counts $zone
  if {![dict exists $worst $zone] || $distance > [lindex [dict get $worst $zone] 0]} {
    dict set worst $zone [list $distance $name $island $x $y]
  }
}
set logic_worst 0
dict for {zone fields} $worst {
  lassign $fields distance name island x y
  puts [format "reach %s: %d cells, worst %.2f um, %s at %.2f %.2f um from island %02d" $zone [dict get $counts $zone] \
    [expr {$distance / $units}] $name [expr {$x / $units}] [expr {$y / $units}] $island]
  if {[lindex $zone 0] eq "logic"} {
    set logic_worst [expr {max($logic_worst, $distance / $units)}]
  }
}
if {![dict size $worst]} {
  stop "no cell found"
}
verdict {$logic_worst <= $spare_reach} [format "coverage: every cell of the logic area within %.1f um of an island, worst %.2f um; margin strips and other cells listed apart" \
  $spare_reach $logic_worst]

if {$failures} {
  puts "FAIL spares: $failures checks failed"
  exit 1
}
puts "PASS spares"
