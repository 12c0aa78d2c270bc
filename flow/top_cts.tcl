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
repair_policy
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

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
foreach corner $corners {
  report_clock_latency -include_internal_latency -corner $corner -digits 1
  report_clock_skew -include_internal_latency -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Chains were stitched by location before the tree existed. Each one's top segment, from its scan input
# to the first bank, is ordered again by clock group, and so is the register clock's chain.
source $flow/scan.tcl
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

# timing repair
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_arrivals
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
