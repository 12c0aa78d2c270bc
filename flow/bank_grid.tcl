# Bank power grid, M1 rails to the M6 straps that are the bank's supply pins

set flow [file dirname [info script]]
source $flow/read_kit.tcl
source $flow/bank_settings.tcl
read_db $::env(RESULTS)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Horizontal M6 straps are the pins, so they stay where they are in the mirrored copies.
# Offsets and spacings put the straps on their layers' tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, reached by M5 straps over it
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Rails that reach the die edge would become pins too. Only the M6 straps stay supply pins.
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        odb::dbBox_destroy $box
      }
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/2_grid.odb
