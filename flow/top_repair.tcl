# Top repair on the extracted wires of the routed database, with the clock tree locked

set flow [file dirname [info script]]
source $::env(LAYOUT_HOOKS)
set corners {slow fast}
source $flow/read_corners.tcl
source $flow/top_settings.tcl
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
early_branch_to_core_clk
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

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
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# The cells that drive clock nets are locked, so that legalisation moves no part of the tree or its taps.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
    }
  }
}
puts "clock tree cells locked [llength $clock_cells]"

# Trunk flavour. The neighbours are clocked to the balanced registers' mean arrival that the integration
# notes publish, at the slow and the fast corner. The tree below the root moves that mean by 10 ps and more
# from one placement to the next, so the trunk's buffers take the threshold flavour that brings it nearest
# the published figures on sign-off's extraction: the first n from the corner in RVT, which adds delay
# mostly at the slow corner, or in SLVT, which takes it off, and the rest in LVT. A flavour keeps the cell's
# footprint and pins, so the wires stay as they are.
read_routed_extraction $::env(RESULTS)/5_trunk.def $::env(RESULTS)/5_trunk.spef $::env(BANK_LEF)
set trunk [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_trunk_*_buffer [$inst getName]]} {
    continue
  }
  set inst
}]]
proc trunk_flavour {trunk flavour count} {
  set index 0
  foreach inst $trunk {
    set suffix [expr {$index < $count ? $flavour : "L"}]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $::trunk_buffer _$suffix]]
    incr index
  }
  return [balanced_mean]
}
lassign $balanced_mean_published published_late published_early
set choices {}
foreach flavour {SL R} {
  for {set count 0} {$count <= [llength $trunk]} {incr count} {
    lassign [trunk_flavour $trunk $flavour $count] late early
    set distance [expr {max(abs($late - $published_late) / 1.05, abs($early - $published_early) / 0.95)}]
    puts [format "trunk with %d of %d buffers in %s: balanced mean %.1f ps late at slow, %.1f ps early at fast" \
      $count [llength $trunk] $flavour $late $early]
    lappend choices [list $distance $flavour $count]
  }
}
lassign [lindex [lsort -real -index 0 $choices] 0] distance flavour count
lassign [trunk_flavour $trunk $flavour $count] late early
puts [format "trunk: %d of %d buffers in %s, balanced mean %.1f ps late at slow, %.1f ps early at fast, published %.1f and %.1f ps" \
  $count [llength $trunk] $flavour $late $early $published_late $published_early]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
extract_parasitics {*}$extract_args -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The timer gives a net held by case analysis no slew, so scan_en's tree is repaired with it lifted.
unset_case_analysis [get_ports scan_en]
routed_repair $routed_setup_margin $hold_margin $extract_args \
  [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
set_case_analysis 0 [get_ports scan_en]

# Hold once more on sign-off's extraction, to the same margin, and the new buffers' nets routed
read_routed_extraction $::env(RESULTS)/5_repair_routed.def $::env(RESULTS)/5_repair_routed.spef $::env(BANK_LEF)
report_worst_slack -min -digits 1
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] 1
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_case_analysis 0 [get_ports scan_en]

set locked {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top
puts "hold repair on sign-off's extraction: cells added [expr {[llength [$block getInsts]] - [dict size $routed]}], nets routed again [dict size $touched]"

foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# what the repair added, removed and resized
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "routed repair: cells added $added, resized $resized, removed $removed"

read_routed_extraction $::env(RESULTS)/5_repair.def $::env(RESULTS)/5_repair.spef $::env(BANK_LEF)
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS)/5_repair.odb
