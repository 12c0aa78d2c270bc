# Top power grid: M8 and M9 from the bumps, M7 down to the banks' M6 straps and the top's own rails

set flow [file dirname [info script]]
source $flow/read_kit.tcl
source $flow/top_settings.tcl
read_lef $::env(BANK_LEF)
read_db $::env(RESULTS)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own rows, cut around the banks. Offsets and spacings put the
# straps on their layers' tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Vertical straps end at the core's edge, clear of the pins on the bottom and top edges, and the first M5
# pair stands over a micron in from the pins on the left edge.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.356
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 over the whole die, M8 and M9 from the bumps
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
# The core starts one row pair up, and M8 offsets count from there.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {fmod($bump_offset, $m8_pitch) - $row_pair}] -starts_with POWER -extend_to_boundary
# One VDD and VSS pair of M9 straps for each strap of a bump column's group, the group centred on the
# bump's x
set m9_spacing [expr {$bump_pitch / 2 - $m9_width}]
for {set k 0} {$k < $m9_group} {incr k} {
  set shift [expr {($k - ($m9_group - 1) / 2.0) * $m9_group_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset [expr {$bump_offset + $shift}] -starts_with POWER -extend_to_boundary
}

# Cut pitches above M6 keep the via arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: M7 straps onto their M6 strap pins
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo [lrepeat 4 $bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# The bumps feed the grid, so the straps that reach the die edge make no supply pins.
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Bumps sit where M9 straps and M8 bump rows of their own supply cross. Their coordinates are written as
# feed points for the sign-off grid and IR drop run.
proc strap_centers {net layer direction} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$direction eq "vertical"} {
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      } else {
        set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
      if {[format %.3f $center] ni $centers} {
        lappend centers [format %.3f $center]
      }
    }
  }
  return [lsort -real $centers]
}

# M9 straps of a supply, in groups of m9_group: one group under each bump column
proc bump_groups {net} {
  global m9_group
  set centers [strap_centers $net M9 vertical]
  if {[llength $centers] % $m9_group != 0} {
    error "$net has [llength $centers] M9 straps, not groups of $m9_group: $centers"
  }
  set groups {}
  for {set k 0} {$k < [llength $centers]} {incr k $m9_group} {
    lappend groups [lrange $centers $k [expr {$k + $m9_group - 1}]]
  }
  return $groups
}

proc group_center {group} {
  return [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
}

# M8 straps run at a fifth of the bump pitch. Bump rows are those a whole number of bump pitches
# from the first bump column of the same supply, since the bumps stand on a square grid.
proc bump_rows {net} {
  global bump_pitch
  set first [group_center [lindex [bump_groups $net] 0]]
  set rows {}
  foreach y [strap_centers $net M8 horizontal] {
    set steps [expr {($y - $first) / $bump_pitch}]
    if {abs($steps - round($steps)) < 1e-6} {
      lappend rows $y
    }
  }
  if {[llength $rows] == 0} {
    error "$net has no M8 strap on a bump row"
  }
  return $rows
}

# A bump covers its column's group, so it feeds each strap of the group at the bump's row.
set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set bumps 0
  foreach group [bump_groups $net] {
    foreach y [bump_rows $net] {
      incr bumps
      foreach x $group {
        lappend points "\[\"M9\", $x, $y\]"
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$net bumps: $bumps, feed points: [llength $points]"
}
close $sources

# Each strap under a bump also carries a pin of its supply, a square one strap wide, so that the
# supplies have placed ports where the bumps feed them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($m9_width / 2 * $units)}]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach group [bump_groups $net] {
    foreach x $group {
      foreach y [bump_rows $net] {
        set x_center [expr {round($x * $units)}]
        set y_center [expr {round($y * $units)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [expr {$x_center - $half}] [expr {$y_center - $half}] \
          [expr {$x_center + $half}] [expr {$y_center + $half}]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

write_db $::env(RESULTS)/2_grid.odb
