# Floorplan and scan targets of the placed bank and top, and the flow settings behind them

set platform $::env(PLATFORM_DIR)
set flow [file normalize [file join [file dirname [info script]] .. flow]]

# targets of the specification and the plan
set row_pair 0.54
set target_utilization 54.0
set utilization_tolerance 1.0
set max_channel 12.0
set bank_top_layer M6
set top_top_layer M7
set chains_per_bank 8
set bank_orientations {u_bank0 R0 u_bank1 R0 u_bank2 MY u_bank3 MY}
set die_ratio {1.1 1.3}
set synchronizer_stages {first_stage synced}

set passed 0
set failed 0

proc report {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# A check that stops on an error fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

set units 1000.0

proc microns {value} {
  return [expr {$value / $::units}]
}

proc whole_pairs {value} {
  set pairs [expr {$value / $::row_pair}]
  return [expr {abs($pairs - round($pairs)) < 1e-6}]
}

# A design of its own, read from LEF and DEF
proc load {def lefs} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::platform/lef/asap7_tech_1x_201209.lef
  set ::units [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  foreach vt {R L SL} {
    odb::read_lef $db $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  odb::read_lef $db $::platform/lef/fakeregfile_64x64.lef
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

proc level_of {block layer} {
  return [[[[$block getDb] getTech] findLayer $layer] getRoutingLevel]
}

proc top_layer_of {range} {
  return [lindex [split $range -] end]
}

# Pin boxes of a port as {layer xmin ymin xmax ymax} in um
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# Edge of the die that a pin box touches
proc pin_edge {block box} {
  set die [$block getDieArea]
  lassign $box layer x0 y0 x1 y1
  set edges {}
  if {abs($x1 - [microns [$die xMax]]) < 1e-6} {lappend edges east}
  if {abs($x0 - [microns [$die xMin]]) < 1e-6} {lappend edges west}
  if {abs($y1 - [microns [$die yMax]]) < 1e-6} {lappend edges north}
  if {abs($y0 - [microns [$die yMin]]) < 1e-6} {lappend edges south}
  return $edges
}

proc signal_ports {block pattern} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Every port of the list on one edge, on the given layers, and between two coordinates along it
proc check_pins {block ports edge layers low high} {
  set bad {}
  foreach bterm $ports {
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend bad "[$bterm getName] unplaced"
      continue
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set along [expr {$edge in {east west} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      if {[pin_edge $block $box] ne [list $edge] || $layer ni $layers || $along < $low || $along > $high} {
        set where [expr {[llength [pin_edge $block $box]] ? [join [pin_edge $block $box] /] : "no"}]
        lappend bad [format "%s on the %s edge, %s at %.3f %.3f" [$bterm getName] $where $layer \
          [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  return $bad
}

proc rows_in_pairs {block} {
  set core_y [microns [[$block getCoreArea] yMin]]
  set bad 0
  foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    set offset [expr {fmod($y - $core_y + 1e-6, $::row_pair)}]
    set expected [expr {[$row getOrient] eq "R0" ? 0.0 : $::row_pair / 2}]
    if {abs($offset - 1e-6 - $expected) > 1e-6} {
      incr bad
    }
  }
  return $bad
}

# Macro outline grown by its halo, in database units
proc keep_out {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || $halo eq ""} {
    return ""
  }
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] \
    [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Halo on every side, and no row and no cell inside it
proc check_keep_outs {block macros} {
  set bad {}
  foreach inst $macros {
    set zone [keep_out $inst]
    if {$zone eq "" || [lindex $zone 4] <= 0 || [lindex $zone 5] <= 0 || [lindex $zone 6] <= 0 || [lindex $zone 7] <= 0} {
      lappend bad "[$inst getName] has no halo on every side"
      continue
    }
    set area [lrange $zone 0 3]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[overlaps $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend bad "row [$row getName] inside the halo of [$inst getName]"
      }
    }
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} {
        continue
      }
      set box [$other getBBox]
      if {[overlaps $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend bad "[$other getName] inside the halo of [$inst getName]"
      }
    }
  }
  return $bad
}

# Clock port behind buffers, inverters and clock gates, or behind buffers alone
proc clock_port {iterm {through {^(BUF|INV|HB)}}} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [$candidate getMTerm] ne "" && [[$candidate getMTerm] getName] eq "GCLK"} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp $through $master]} {
          set next [[$inst findITerm A] getNet]
        } else {
          return "[$inst getName]/[[$candidate getMTerm] getName]"
        }
      }
    }
    set net $next
  }
  return "none"
}

# Scan targets that a net reaches through buffers and inverters: {flop INST}, {block INST INDEX}, {port NAME}
proc scan_targets {net depth} {
  set targets {}
  if {$net eq "NULL" || $net eq "" || $depth > 32} {
    return $targets
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend targets [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend targets [list block $inst $index]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
      lappend targets {*}[scan_targets [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend targets [list port [$bterm getName]]
    }
  }
  return $targets
}

# Follows chain k from its scan input to its scan output: {flops blocks error}
proc trace_chain {block k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || $bterm eq ""} {
    return [list {} {} "no port scan_in\[$k\]"]
  }
  set net [$bterm getNet]
  set flops {}
  set blocks {}
  set seen {}
  while 1 {
    set targets [scan_targets $net 0]
    if {[llength $targets] != 1} {
      return [list $flops $blocks "after [llength $flops] flops the chain reaches [llength $targets] scan inputs"]
    }
    lassign [lindex $targets 0] kind object index
    switch $kind {
      flop {
        if {[dict exists $seen [$object getName]]} {
          return [list $flops $blocks "loop at [$object getName]"]
        }
        dict set seen [$object getName] 1
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      block {
        if {$index != $k} {
          return [list $flops $blocks "enters [$object getName] at chain $index"]
        }
        lappend blocks [$object getName]
        set net [[$object findITerm "scan_out\[$k\]"] getNet]
      }
      port {
        if {$object ne "scan_out\[$k\]"} {
          return [list $flops $blocks "ends at $object"]
        }
        return [list $flops $blocks ""]
      }
    }
  }
}

proc is_synchronizer {inst} {
  foreach stage $::synchronizer_stages {
    if {[string match "*.$stage*" [$inst getName]] || [string match "*/$stage*" [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Flops left without scan must have a set or clear pin or be a synchronizer stage.
proc plain_flops {block} {
  set bad {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF} [$master getName]]} {
      continue
    }
    set asynchronous 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK D Q QN}} {
        set asynchronous 1
      }
    }
    if {!$asynchronous && ![is_synchronizer $inst]} {
      lappend bad [$inst getName]
    }
  }
  return $bad
}

# Chains found, each flop in one of them, one clock a chain, no synchronizer in any
proc check_chains {block count first_blocks register_clock} {
  set all {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set all [$inst getName] 0
    }
  }
  set faults {}
  set lengths {}
  set clocks {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [trace_chain $block $k] flops blocks error
    if {$error ne ""} {
      lappend faults "chain $k: $error"
      continue
    }
    set expected [expr {$k < $first_blocks ? $::bank_names : {}}]
    if {$blocks ne $expected} {
      lappend faults "chain $k passes blocks {$blocks}, not {$expected}"
    }
    set chain_clocks {}
    foreach inst $flops {
      dict incr all [$inst getName]
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock ni $chain_clocks} {
        lappend chain_clocks $clock
      }
      if {[is_synchronizer $inst]} {
        lappend faults "chain $k holds synchronizer stage [$inst getName]"
      }
      if {[clock_port [$inst findITerm SE] {^(BUF|HB)}] ne "scan_en"} {
        lappend faults "[$inst getName] shifts on [clock_port [$inst findITerm SE] {^(BUF|HB)}]"
      }
    }
    if {[llength $chain_clocks] > 1} {
      lappend faults "chain $k mixes clocks $chain_clocks"
    }
    set wanted [expr {$register_clock ne "" && $k == $count - 1 ? $register_clock : "core_clk"}]
    if {[llength $flops] > 0 && $chain_clocks ne [list $wanted]} {
      lappend faults "chain $k is on $chain_clocks, not $wanted"
    }
    if {$register_clock eq "" || $k < $count - 1} {
      lappend lengths [llength $flops]
    }
    lappend clocks $chain_clocks
  }
  # Spare flops stand in no chain.
  dict for {name uses} $all {
    set wanted [expr {[string match spare_* $name] ? 0 : 1}]
    if {$uses != $wanted} {
      lappend faults "$name is in $uses chains"
    }
  }
  if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "unbalanced lengths $lengths"
  }
  foreach name [plain_flops $block] {
    lappend faults "plain flop $name"
  }
  return [list $faults $lengths [llength [lsearch -all -inline -not -glob [dict keys $all] spare_*]]]
}

set bank_names {u_bank0 u_bank1 u_bank2 u_bank3}

# bank
if {[info exists ::env(BANK_DEF)]} {
  namespace eval bank {
    source $::flow/bank_settings.tcl
  }
  set start [load $::env(BANK_START) {}]
  set placed [load $::env(BANK_DEF) {}]
  set die [$placed getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]

  check "bank settings" {
    set layer [top_layer_of $bank::signal_layers]
    set clock_layer [top_layer_of $bank::clock_layers]
    report "bank settings" [expr {abs($bank::utilization * 100 - $target_utilization) < 1e-6
      && [level_of $placed $layer] <= [level_of $placed $bank_top_layer]
      && [level_of $placed $clock_layer] <= [level_of $placed $bank_top_layer]
      && $bank::scan_chains == $chains_per_bank && $bank::sram_halo > 0}] \
      "utilization $bank::utilization, signals $bank::signal_layers, clock $bank::clock_layers, $bank::scan_chains chains, halo $bank::sram_halo um"
  }

  check "bank utilization at start" {
    # The rows are cut round the SRAMs, so the core is taken as the die's width by the rows' height.
    set low ""
    set high ""
    foreach row [$start getRows] {
      set box [$row getBBox]
      if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
    set core_area [expr {[microns [[$start getDieArea] dx]] * [microns [expr {$high - $low}]]}]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$start getInsts] {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set taps [expr {$taps + $area}]
      } else {
        set cells [expr {$cells + $area}]
      }
    }
    set utilization [expr {100 * ($cells + $macros) / $core_area}]
    report "bank utilization at start" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f%% (cells %.1f, SRAMs %.1f, core %.1f um2; %.2f%% with taps)" $utilization $cells $macros \
        $core_area [expr {100 * ($cells + $macros + $taps) / $core_area}]]
  }

  check "bank row pairs" {
    set core [$placed getCoreArea]
    set sides [list $width $height [microns [expr {[$core yMin] - [$die yMin]}]] [microns [$core dy]]]
    set whole 1
    foreach side $sides {
      set whole [expr {$whole && [whole_pairs $side]}]
    }
    set odd [rows_in_pairs $placed]
    report "bank row pairs" [expr {$whole && $odd == 0}] \
      [format "die %.2f x %.2f um (%.1f x %.1f pairs), %d rows off their pair" $width $height \
        [expr {$width / $row_pair}] [expr {$height / $row_pair}] $odd]
  }

  set srams {}
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }

  check "SRAM keep-outs" {
    set bad [check_keep_outs $placed $srams]
    report "SRAM keep-outs" [expr {[llength $srams] == 3 && [llength $bad] == 0}] \
      "[llength $srams] SRAMs[expr {[llength $bad] ? ", [lrange $bad 0 4]" : " with halos, no row or cell inside"}]"
  }

  check "SRAM orientation" {
    set bad {}
    foreach inst $srams {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set facing_east 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getBBox] xMin] < $middle} {
          set facing_east 0
        }
      }
      # Each signal pin must lie on a track of its layer, or the router finds no access to it.
      set off_track 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        set pin_box [$iterm getBBox]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set grid [$placed findTrackGrid $layer]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[lsearch -exact [$grid getGridY] $centre] < 0} {
          incr off_track
        }
      }
      if {[$inst getOrient] ne $bank::sram_orientation || !$facing_east || [$box xMin] != [$die xMin] || $off_track} {
        lappend bad "[$inst getName] [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
    report "SRAM orientation" [expr {[llength $bad] == 0}] \
      "[expr {[llength $bad] ? $bad : "$bank::sram_orientation, on the west edge, pins facing the logic to the east and on their tracks"}]"
  }

  check "bank pins" {
    set ports [signal_ports $placed *]
    set bad [check_pins $placed $ports east [list $bank::pin_layer] 0 $height]
    foreach bterm $ports {
      set name [$bterm getName]
      set y [expr {([lindex [lindex [pin_boxes $bterm] 0] 2] + [lindex [lindex [pin_boxes $bterm] 0] 4]) / 2}]
      if {([string match ins_* $name] && $y > $height / 2) || ([string match drn_* $name] && $y < $height / 2)} {
        lappend bad "$name at $y"
      }
    }
    report "bank pins" [expr {[llength $bad] == 0}] \
      "[llength $ports] ports[expr {[llength $bad] ? ": [lrange $bad 0 5]" : " on the east edge on $bank::pin_layer, inserts low, drains high"}]"
  }

  check "bank supply pins and layers" {
    set bad {}
    foreach net {VDD VSS} {
      set bterm [$placed findBTerm $net]
      if {$bterm eq "NULL" || $bterm eq ""} {
        lappend bad "no $net pin"
        continue
      }
      set straps 0
      foreach box [pin_boxes $bterm] {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "M6"} {
          lappend bad "$net pin on $layer"
        }
        if {abs($x1 - $x0 - $width) < 1e-6 && $x1 - $x0 > $y1 - $y0} {
          incr straps
        }
      }
      if {$straps == 0} {
        lappend bad "no $net strap across the bank"
      }
    }
    foreach net [$placed getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [level_of $placed $bank_top_layer]} {
            lappend bad "[$net getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    foreach bterm [$placed getBTerms] {
      foreach box [pin_boxes $bterm] {
        if {[level_of $placed [lindex $box 0]] > [level_of $placed $bank_top_layer]} {
          lappend bad "[$bterm getName] on [lindex $box 0]"
        }
      }
    }
    report "bank supply pins and layers" [expr {[llength $bad] == 0}] \
      "[expr {[llength $bad] ? [lrange $bad 0 5] : "supply pins are M6 straps across the bank, nothing above $bank_top_layer"}]"
  }

  check "bank scan chains" {
    lassign [check_chains $placed $chains_per_bank 0 ""] faults lengths total
    report "bank scan chains" [expr {[llength $faults] == 0}] \
      "[expr {[llength $faults] ? [lrange $faults 0 5] : "$total flops in chains of $lengths on core_clk, shifting on scan_en"}]"
  }
}

# top
if {[info exists ::env(TOP_DEF)]} {
  namespace eval top {
    source $::flow/top_settings.tcl
  }
  set placed [load $::env(TOP_DEF) [list $::env(BANK_LEF)]]
  set die [$placed getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set boxes {}
  foreach name $bank_names {
    set inst [$placed findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "no instance $name"
    }
    set box [$inst getBBox]
    dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  lassign [dict get $boxes u_bank0] b0x0 b0y0 b0x1 b0y1
  lassign [dict get $boxes u_bank1] b1x0 b1y0 b1x1 b1y1
  lassign [dict get $boxes u_bank2] b2x0 b2y0 b2x1 b2y1
  lassign [dict get $boxes u_bank3] b3x0 b3y0 b3x1 b3y1

  check "top settings" {
    set planned {}
    foreach place $top::bank_places {
      lappend planned [lindex $place 0] [lindex $place 1]
    }
    report "top settings" [expr {$top::channel <= $max_channel && $planned eq $bank_orientations
      && [level_of $placed [top_layer_of $top::signal_layers]] <= [level_of $placed $top_top_layer]
      && [level_of $placed [top_layer_of $top::clock_layers]] <= [level_of $placed $top_top_layer]
      && $top::scan_chains == $chains_per_bank}] \
      "channel $top::channel um, banks $planned, signals $top::signal_layers, $top::scan_chains core chains"
  }

  check "bank orientation" {
    set found {}
    foreach name $bank_names {
      lappend found $name [[$placed findInst $name] getOrient]
    }
    report "bank orientation" [expr {$found eq $bank_orientations}] $found
  }

  check "bank arrangement" {
    set ok [expr {abs($b0x0 - $b1x0) < 1e-6 && abs($b2x0 - $b3x0) < 1e-6 && abs($b0y0 - $b2y0) < 1e-6
      && abs($b1y0 - $b3y0) < 1e-6 && $b1y0 > $b0y1 && $b2x0 > $b0x1 && $b0x0 > [microns [$die xMin]]
      && $b0y0 > [microns [$die yMin]]}]
    report "bank arrangement" $ok [format "u_bank0 at %.2f %.2f, left margin %.2f, bottom margin %.2f, spine %.2f um" \
      $b0x0 $b0y0 [expr {$b0x0 - [microns [$die xMin]]}] [expr {$b0y0 - [microns [$die yMin]]}] [expr {$b2x0 - $b0x1}]]
  }

  check "channels" {
    set left [expr {$b1y0 - $b0y1}]
    set right [expr {$b3y0 - $b2y1}]
    report "channels" [expr {$left > 0 && $left <= $max_channel && $right > 0 && $right <= $max_channel}] \
      [format "left %.2f um, right %.2f um, at most %.1f" $left $right $max_channel]
  }

  check "top row pairs" {
    set sides [list $width $height [expr {$b2x0 - $b0x1}] [expr {$b1y0 - $b0y1}]]
    set core_y [microns [[$placed getCoreArea] yMin]]
    foreach name $bank_names {
      lassign [dict get $boxes $name] x0 y0
      lappend sides $x0 [expr {$y0 - $core_y}]
    }
    set whole 1
    foreach side $sides {
      set whole [expr {$whole && [whole_pairs $side]}]
    }
    set odd [rows_in_pairs $placed]
    report "top row pairs" [expr {$whole && $odd == 0}] \
      [format "die %.2f x %.2f um, spine %.2f, channel %.2f, bank origins in pairs, %d rows off their pair" \
        $width $height [expr {$b2x0 - $b0x1}] [expr {$b1y0 - $b0y1}] $odd]
  }

  check "die shape" {
    set ratio [expr {$width / $height}]
    report "die shape" [expr {$ratio >= [lindex $die_ratio 0] && $ratio <= [lindex $die_ratio 1]}] \
      [format "%.2f x %.2f um, %.3f wide for 1 tall" $width $height $ratio]
  }

  check "bank keep-outs" {
    set banks {}
    foreach name $bank_names {
      lappend banks [$placed findInst $name]
    }
    set bad [check_keep_outs $placed $banks]
    report "bank keep-outs" [expr {[llength $bad] == 0}] \
      "[expr {[llength $bad] ? [lrange $bad 0 4] : "halos round every bank, no row or cell inside"}]"
  }

  check "top pins" {
    set bad {}
    set channel_low [expr {$b0y1 - ($b1y0 - $b0y1)}]
    set channel_high [expr {$b1y0 + ($b1y0 - $b0y1)}]
    lappend bad {*}[check_pins $placed [signal_ports $placed in_*] south {M5 M7} $b0x1 $b2x0]
    lappend bad {*}[check_pins $placed [signal_ports $placed l1_*] north {M5 M7} $b0x1 $b2x0]
    lappend bad {*}[check_pins $placed [concat [signal_ports $placed reg_*] [signal_ports $placed scan_*]] west \
      {M2 M4 M6} $channel_low $channel_high]
    lappend bad {*}[check_pins $placed [concat [signal_ports $placed core_clk] [signal_ports $placed core_rst_n]] west \
      {M2 M4 M6} [microns [$die yMin]] $b0y0]
    set counted 0
    foreach pattern {in_* l1_* reg_* scan_* core_clk core_rst_n} {
      incr counted [llength [signal_ports $placed $pattern]]
    }
    if {$counted != [llength [signal_ports $placed *]]} {
      lappend bad "[expr {[llength [signal_ports $placed *]] - $counted}] ports in no group"
    }
    report "top pins" [expr {[llength $bad] == 0}] \
      "[expr {[llength $bad] ? [lrange $bad 0 5] : "intake under the spine, L1 over it, register and scan at the left channel, clock and reset in the lower left corner"}]"
  }

  check "top layers" {
    set bad {}
    foreach bterm [$placed getBTerms] {
      foreach box [pin_boxes $bterm] {
        if {[$bterm getSigType] eq "SIGNAL" && [level_of $placed [lindex $box 0]] > [level_of $placed $top_top_layer]} {
          lappend bad "[$bterm getName] on [lindex $box 0]"
        }
      }
    }
    set straps {}
    foreach net {VDD VSS} {
      foreach swire [[$placed findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} {
              set vertical [expr {[$box getDY] > [$box getDX]}]
              if {($layer eq "M8" && $vertical) || ($layer eq "M9" && !$vertical)} {
                lappend bad "$net $layer strap across its direction"
              }
              dict set straps $net $layer 1
            }
          }
        }
      }
    }
    foreach net {VDD VSS} {
      foreach layer {M8 M9} {
        if {![dict exists $straps $net $layer]} {
          lappend bad "no $net strap on $layer"
        }
      }
    }
    report "top layers" [expr {[llength $bad] == 0}] \
      "[expr {[llength $bad] ? [lrange $bad 0 5] : "signal pins up to $top_top_layer, M8 and M9 straps of both supplies"}]"
  }

  check "top scan chains" {
    lassign [check_chains $placed [expr {$chains_per_bank + 1}] $chains_per_bank $top::register_clock] faults lengths total
    report "top scan chains" [expr {[llength $faults] == 0}] \
      "[expr {[llength $faults] ? [lrange $faults 0 5] : "$total top flops, core chains of $lengths then u_bank0 to u_bank3, chain $chains_per_bank on $top::register_clock, shifting on scan_en"}]"
  }
}

if {$passed + $failed == 0} {
  puts "FAIL nothing checked: give BANK_DEF with BANK_START, or TOP_DEF with BANK_LEF"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
