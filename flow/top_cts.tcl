# Top clock trunk, clock tree and timing repair

set flow [file dirname [info script]]
source $::env(LAYOUT_HOOKS)
set corners {slow fast}
source $flow/read_corners.tcl
source $flow/top_settings.tcl
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
early_branch_to_core_clk
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
source $flow/scan.tcl
source $flow/clock_groups.tcl

# Registers of an early part, found by name
proc part_registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Each early part is the whole of what one clock gate clocks, so that the tree gives it a branch of its
# own below the gate, which can be hung from a tap once the tree is built.
set early_gates {}
dict for {part fields} $early_parts {
  set registers [part_registers [dict get $fields registers]]
  if {![llength $registers]} {
    error "early part $part: no register matches [dict get $fields registers]"
  }
  set gated [lsort -unique [lmap inst $registers {[[$inst findITerm CLK] getNet] getName}]]
  if {[llength $gated] != 1} {
    error "early part $part: its registers hang on [llength $gated] clock nets"
  }
  set gated [[[lindex $registers 0] findITerm CLK] getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "early part $part: its registers are not clocked by a clock gate"
  }
  set others [expr {[llength [$gated getITerms]] - 1 - [llength $registers]}]
  if {$others > 0} {
    error "early part $part: [$gate getName] also clocks $others registers outside the part"
  }
  puts "early part $part: [llength $registers] registers, all that [$gate getName] clocks"
  dict set early_gates $part [list $gate $registers]
}

# trunk path: corner pin, up the left margin, along the left channel, spine centre
proc bank_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [bank_box u_bank0] lower_left - lower_right lower_top
lassign [bank_box u_bank1] - upper_bottom
lassign [bank_box u_bank2] spine_right
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set margin_x [expr {$lower_left / 2}]
set channel_y [expr {($lower_top + $upper_bottom) / 2}]
set spine_x [expr {($lower_right + $spine_right) / 2}]
set path [list [list $margin_x [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] \
  [list $margin_x $channel_y] [list $spine_x $channel_y]]
puts [format "clock root at %.2f %.2f um" [expr {$spine_x / double($units)}] [expr {$channel_y / double($units)}]]

# stations evenly along the path, the last one the root
set legs {}
set length 0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  lappend legs [list $from $to $leg]
  incr length $leg
}
set count [expr {int(ceil($length / ($trunk_step * $units)))}]
set stations {}
for {set i 0} {$i <= $count} {incr i} {
  set along [expr {$i * $length / $count}]
  foreach leg $legs {
    lassign $leg from to size
    if {$along <= $size} {
      set share [expr {$size > 0 ? double($along) / $size : 0}]
      lappend stations [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
      break
    }
    set along [expr {$along - $size}]
  }
}

# The tree is built from the ports, so that it balances the branches behind the clock gates and the
# banks' insertion delays from their timing views.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root {*}[clock_tree_options $clock_skew_limit]
detailed_placement

# The trunk then goes in between the corner pin and the tree's root buffer, which moves to the spine's
# centre. Buffers and nets get names of their own, since a netlist can't give one name to both.
set port_net [$block findNet core_clk]
set roots [$port_net getITerms]
if {[llength $roots] != 1} {
  error "the clock tree has [llength $roots] cells at core_clk, not one root"
}
set root [[lindex $roots 0] getInst]
$root setLocation {*}[lindex $stations end]

# The buffers below the root down to the first one with several loads form a chain, which the tree
# builder placed on the way from the corner pin. Each buffer of the chain but the last moves back along
# the trunk by root_hang_stations, so that the chain's wire out and back is the same in every placement.
set chain {}
set driver $root
while {1} {
  set loads {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ni $clock_buffers} {
    break
  }
  set driver [lindex $loads 0]
  lappend chain $driver
}
foreach buffer [lrange $chain 0 end-1] {
  $buffer setLocation {*}[lindex $stations end-$root_hang_stations]
  puts "clock buffer [$buffer getName] moved back along the trunk by $root_hang_stations stations"
}
[lindex $roots 0] disconnect
set previous $port_net
set trunk {}
foreach station [lrange $stations 0 end-1] {
  set index [llength $trunk]
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk_${index}_buffer]
  $buffer setLocation {*}$station
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_trunk_$index]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
  lappend trunk $buffer
}
[lindex $roots 0] connect $previous
puts "clock trunk: [llength $trunk] buffers over [format %.1f [expr {$length / double($units)}]] um to [$root getName]"
global_connect
detailed_placement
foreach buffer [concat $trunk [list $root]] {
  $buffer setPlacementStatus FIRM
}

# Port budgets count from the mean clock arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
early_branch_to_core_clk
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest clock arrivals at the top's registers and at the bank pins, the slow corner's
proc report_arrivals {} {
  set top {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ![string match u_bank* [get_full_name $pin]]} {
      lappend top $arrival
    }
  }
  set top [lsort -real $top]
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  puts [format "top registers: %.1f to %.1f ps, mean %.1f ps, %d pins" [lindex $top 0] [lindex $top end] \
    $mean [llength $top]]
  foreach place $::bank_places {
    set pin [get_pins [lindex $place 0]/$::bank_clock_pin]
    puts [format "bank pin %s: %.1f ps" [lindex $place 0] [get_property $pin arrival_max_rise]]
  }
}
report_arrivals
report_gate_groups core_clk $early_group
trim_gated_branches core_clk $early_group $clock_buffers $gate_trim_tolerance
estimate_parasitics -placement
report_gate_groups core_clk $early_group

# Mean clock arrival at a list of registers, the slow corner's
proc mean_arrival {registers} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# Moves a gate's clock pin to a new buffer beside the driver of the given net, and returns the buffer.
# Beside the driver the buffer adds no more than its input to the tree's net, and the long wire to the
# gate is its own.
proc hang_gate {gate net master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $output
  return $buffer
}

# Early taps. Each part's gate moves from its leaf to a buffer on a net higher up its own branch. Every
# net of the branch whose arrival lies within reach and every tap buffer size are tried, and the pair that
# brings the part's registers closest to their offset ahead of the balanced registers' mean is kept.
set early_registers {}
dict for {part entry} $early_gates {
  foreach inst [lindex $entry 1] {
    dict set early_registers [$inst getName] 1
  }
}
set balanced {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && ![dict exists $early_registers [$inst getName]] &&
      [clock_source [$inst findITerm CLK]] eq "core_clk"} {
    lappend balanced $inst
  }
}
set balanced_start [mean_arrival $balanced]
dict for {part entry} $early_gates {
  lassign $entry gate registers
  set offset [dict get $early_parts $part offset]
  set start [mean_arrival $registers]
  set gate_arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
  set wanted_gate [expr {$gate_arrival - ($start - $balanced_start + $offset)}]
  set leaf [[$gate findITerm CLK] getNet]
  set branch {}
  set net $leaf
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set arrival [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
    if {$arrival < $wanted_gate && $arrival > $wanted_gate - 80.0} {
      lappend branch $net
    }
  }
  if {![llength $branch]} {
    error "early part $part: no net of its branch arrives within reach of an offset of $offset ps"
  }
  set best {}
  foreach net $branch {
    foreach master $early_tap_buffers {
      set buffer [hang_gate $gate $net $master early_tap_trial]
      estimate_parasitics -placement
      set mean [mean_arrival $balanced]
      set error [expr {abs($mean - [mean_arrival $registers] - $offset) + 2.0 * abs($mean - $balanced_start)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $net $master]
      }
      set output [[$buffer findITerm Y] getNet]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  lassign $best error net master
  set buffer [hang_gate $gate $net $master clock_early_$part]
  remove_unloaded $leaf
  estimate_parasitics -placement
  set end [mean_arrival $registers]
  set mean [mean_arrival $balanced]
  puts [format "early part %s: %d registers at %.1f ps, %.1f ps ahead of the balanced mean of %.1f ps for an offset of %d, tap %s by %s" \
    $part [llength $registers] $end [expr {$mean - $end}] $mean $offset [$net getName] $master]
}
detailed_placement
foreach name [lmap part [dict keys $early_gates] {string cat clock_early_ $part}] {
  [$block findInst $name] setPlacementStatus FIRM
}

# The constraints are read again with the taps in place, so that the port delays' reference pins are
# chosen among the balanced registers.
read_sdc $::env(SDC)
early_branch_to_core_clk
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals
report_gate_groups core_clk $early_group
foreach corner $corners {
  report_clock_latency -include_internal_latency -corner $corner -digits 1
  report_clock_skew -include_internal_latency -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Chains were stitched by location before the tree existed. Each one's top segment, from its scan input
# to the first bank, is ordered again by clock group, and so is the register clock's chain. Each early
# part is one clock group, so that it lies in one run and its offset falls on few shift paths.
set ::scan_clock_groups {}
dict for {part entry} $early_gates {
  foreach inst [lindex $entry 1] {
    dict set ::scan_clock_groups [$inst getName] early_$part
  }
}
set first_bank [lindex [lindex $bank_places 0] 0]
set segments {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend segments [list [scan_head [port_net "scan_in\[$k\]"]] \
    {*}[scan_tail_load [[$block findInst $first_bank] findITerm "scan_in\[$k\]"]]]
}
scan_reorder $segments
scan_reorder [list [list [scan_head [port_net "scan_in\[$scan_chains\]"]] \
  {*}[scan_tail_load [$block findBTerm "scan_out\[$scan_chains\]"]]]]
estimate_parasitics -placement
report_worst_slack -min -digits 1

# The tree as built, before repair, for the diagnosis of the intake's hold and the group's paths
write_db $::env(RESULTS)/4_tree.odb

# Setup repair only. Hold is repaired once, on global routes after the electrical repair, whose buffers
# speed up many of the short paths that hold repair here would pad.
# Setup repair here sizes and rebuilds logic but adds no buffers. The estimate on placement reads about
# 30 ps worse than the one on global routes that follows (+0.6 against +33.4 ps at 909 ps), and buffering
# here added 395 cells for 16 ends that were still short after sizing.
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_arrivals
report_gate_groups core_clk $early_group
foreach corner $corners {
  report_clock_latency -include_internal_latency -corner $corner -digits 1
  report_clock_skew -include_internal_latency -corner $corner -digits 1
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
