# Top floorplan: two banks and their mirror images around the spine

set flow [file dirname [info script]]
source $flow/read_kit.tcl
source $flow/top_settings.tcl
source $flow/scan.tcl
source $flow/pins.tcl
read_lef $::env(BANK_LEF)
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# bank outline from its abstract, which must be in whole row pairs
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($units)}]
set bank_height [expr {[$bank getHeight] / double($units)}]
foreach size [list $bank_width $bank_height] {
  if {abs($size / $row_pair - round($size / $row_pair)) > 1e-6} {
    error "bank side $size um is not a whole number of row pairs"
  }
}

# top's own cell area, flops counted as their scan twins
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set cell_area [expr {$cell_area + [scan_area_increase [scan_candidates $scan_skip]]}]

# The spine holds the top's cells at its utilization and the intake pins along its foot.
set spine_height [expr {2 * $bank_height + $channel}]
set by_area [expr {$cell_area / $spine_utilization / $spine_height}]
set by_pins [expr {[llength [ports_in_order $intake_pins]] * $pin_pitch + 2 * $bank_halo}]
set spine_width [expr {ceil(max($by_area, $by_pins) / $row_pair) * $row_pair}]
set die_width [expr {$left_margin + 2 * $bank_width + $spine_width}]
# One row pair over the upper banks, where the core ends
set die_height [expr {$bottom_margin + $spine_height + $row_pair}]
puts [format "top cells %.1f um2, spine %.2f um wide (%.2f by area, %.2f by pins)" $cell_area $spine_width $by_area $by_pins]
puts [format "die %.2f x %.2f um, %d x %d row pairs, width over height %.3f" $die_width $die_height \
  [expr {round($die_width / $row_pair)}] [expr {round($die_height / $row_pair)}] [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_pair $die_width [expr {$die_height - $row_pair}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# banks
foreach place $bank_places {
  lassign $place name orientation column row
  set x [expr {$left_margin + $column * ($bank_width + $spine_width)}]
  set y [expr {$bottom_margin + $row * ($bank_height + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  set halo [expr {round($bank_halo * $units)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# taps, rows cut around the banks
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# intake under the spine, L1 requests over it
set spine_left [expr {$left_margin + $bank_width}]
set spine_right [expr {$spine_left + $spine_width}]
place_pin_row [ports_in_order $intake_pins] south [expr {$spine_left + $bank_halo}] [expr {$spine_right - $bank_halo}] \
  $vertical_pin_layers $pin_depth
place_pin_row [ports_in_order $l1_pins] north [expr {$spine_left + $bank_halo}] [expr {$spine_right - $bank_halo}] \
  $vertical_pin_layers $pin_depth

# register and scan pins at the mouth of the left channel
set ports [ports_in_order $register_pins]
set middle [expr {$bottom_margin + $bank_height + $channel / 2}]
set half_span [expr {[llength $ports] * $pin_pitch / 2}]
place_pin_row $ports west [expr {$middle - $half_span}] [expr {$middle + $half_span}] $horizontal_pin_layers $pin_depth

# clock and reset where the core's trunk ends, at the lower left corner
place_pin_row [ports_in_order $corner_pins] west [expr {$bottom_margin / 2}] [expr {$bottom_margin / 2 + 0.5}] \
  $horizontal_pin_layers $pin_depth

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is in no pin group"
  }
}

# Scan flops in place of plain ones, before placement sees them
set flops [scan_candidates $scan_skip]
puts "scan swap: [scan_swap $flops] flops to SDFHx1"

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
