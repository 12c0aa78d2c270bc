# Bank floorplan

set flow [file dirname [info script]]
source $flow/read_kit.tcl
source $flow/bank_settings.tcl
source $flow/scan.tcl
source $flow/pins.tcl
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cell and SRAM areas, flops counted as their scan twins
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_increase [scan_area_increase [scan_candidates $scan_skip]]
set cell_area [expr {$cell_area + $scan_increase}]
puts [format "cells %.1f um2 with %.1f for scan, SRAMs %.1f um2" $cell_area $scan_increase $sram_area]

# Core in row pairs, one row pair in from the die at the bottom and top, so that the outer rails
# keep their vias to M5.
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set width [expr {round(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set core_height [expr {round($core_area / $width / $row_pair) * $row_pair}]

# The SRAMs stand in one column with a halo between them, so the height must hold the stack.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_height 0.0
foreach inst $srams {
  set sram_height [expr {$sram_height + [[$inst getMaster] getHeight] / double($units)}]
}
set stack [expr {$sram_height + ([llength $srams] - 1) * $sram_halo}]
if {$core_height < $stack} {
  set core_height [expr {ceil($stack / $row_pair) * $row_pair}]
  set width [expr {round($core_area / $core_height / $row_pair) * $row_pair}]
}
set height [expr {$core_height + 2 * $row_pair}]
puts [format "bank by area %.2f x %.2f um" $width $height]
lassign $outline width height
set core_height [expr {$height - 2 * $row_pair}]
if {$core_height < $stack} {
  error "the outline's core is lower than the SRAM stack"
}
puts [format "bank %.2f x %.2f um, %d x %d row pairs, core utilization %.2f%%" $width $height \
  [expr {round($width / $row_pair)}] [expr {round($height / $row_pair)}] \
  [expr {100.0 * ($cell_area + $sram_area) / ($width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $row_pair $width [expr {$height - $row_pair}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAMs flush with the west edge, pins facing east to the pipeline, stacked from the bottom in name order.
# Their origins are on the pitch of the tracks of their pin layer, which puts their pins on tracks.
lassign [track_grid $sram_pin_layer y] track_offset track_pitch
set y [expr {floor(($height - $stack) / 2 / $track_pitch) * $track_pitch}]
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation $sram_orientation -exact
  set halo [expr {round($sram_halo * $units)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
  set top [expr {$y + [[$inst getMaster] getHeight] / double($units) + $sram_halo}]
  set y [expr {ceil($top / $track_pitch) * $track_pitch}]
}

# taps, rows cut around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins on the east edge
foreach group $pin_groups {
  lassign $group from to patterns
  place_pin_row [ports_in_order $patterns] east [expr {$from * $height}] [expr {$to * $height}] $pin_layer $pin_depth
}
foreach row $spare_pin_rows {
  lassign $row after step ports
  place_pins_beyond $ports $after $step $pin_depth
}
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
