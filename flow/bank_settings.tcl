# Bank partition settings, by stage

# floorplan
set design hailstone_bank
set row_pair 0.54
set utilization 0.54
# Height over width, from the plan's first estimate of 100 x 90 um
set aspect 0.9
# Release 1.0's outline in um. The top's floorplan and every bank pin rest on it, so a later netlist of
# another size keeps it, and the size that its cells ask for is only reported.
set outline {107.46 97.74}
set sram_master fakeregfile_64x64
set sram_orientation MY
set sram_halo 2.16
set sram_pin_layer M4
set pin_layer M4
set pin_depth 0.240
# Bottom to top along the east edge, with the fractions of the height that each group spans
set pin_groups {
  {0.02 0.47 {ins_valid ins_line ins_bucket ins_signature ins_sector ins_lanes ins_beat ins_warp ins_tag
              ins_stamp ins_credit stamp_now cfg_hold cfg_flush core_reset scan_en scan_in}}
  {0.50 0.50 {core_clk}}
  {0.53 0.98 {scan_out sts_* drn_credit drn_oldest_* drn_valid drn_line drn_sector drn_lanes drn_warp
              drn_tag drn_stamp}}
}
# Spare pins go beyond the last pin of their group at the group's own step, on free tracks, so that every
# pin of release 1.0 keeps its place and order. Both orientations see them beside their group.
set spare_pin_rows {
  {scan_in[7] 0.240 {spare_in[0] spare_out[0] spare_in[1] spare_out[1]}}
  {drn_stamp[11] 0.336 {spare_in[2] spare_out[2] spare_in[3] spare_out[3]}}
}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60

# scan
set scan_chains 8
set scan_skip {*first_stage* *synced*}

# cells that repairs leave alone, and the thresholds that synthesis was not given
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach {flavour suffix} {RVT R LVT L SLVT SL} {
  if {$flavour ni $::env(VT)} {
    lappend dont_use *_ASAP7_75t_$suffix
  }
}

# spares
source [file join [file dirname [info script]] spare_mix.tcl]
# Islands on a 4 x 4 grid east of the register files' halos (x from 8.36 + 2.16 um), each {name x0 y0 x1
# y1 columns rows clocks} in um. Every cell of the logic area, the whole core, must lie within the reach of
# an island's cells.
set spare_regions {
  {logic 10.52 0.54 107.46 97.20 4 4 core_clk}
}
set spare_logic_area {
  {logic 0.00 0.54 107.46 97.20}
}
set spare_margin_strips {}
set spare_reach 25.0

# clock tree
# Clock trunks are estimated on M5, whose resistance is a third of the platform's clock wire value.
set clock_wire_layer M5
# LVT buffers keep the insertion delay inside the partition's 250 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root BUFx24_ASAP7_75t_L
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# Gated branches later than this after the ungated registers' mean get a smaller first buffer (ps).
set gate_trim_tolerance 3.0

# timing repair, after the tree and at global route
set setup_margin 10
# Flat timing of both levels reads hold a few ps worse than the partition alone.
set hold_margin 10

# The register file has a typical view only, which sign-off derates by 10%. The kit's own cells are about
# 1.48 times slower at SS than at TT, so repair times the register file's arcs with that ratio and the
# 5% variation (1.549 on delays, 1.572 on setup checks), as measured in the register file corners record.
# Read paths then keep their slack on a slow view that scales like the kit's cells.
proc register_file_derates {} {
  set cells [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late -cell_delay 1.549 $cells
  set_timing_derate -late -cell_check 1.572 $cells
}

# routing
# M1 is left to the cells' pins, M6 also carries the supply straps.
set route_bottom M2
set route_top M6
set route_adjustment 0.25
# Detailed routing starts only from global routes without overflow and with timing within these margins
set route_setup_allowance -10
set route_hold_allowance 0

# finishing
# Fillers of every threshold in use, since a gap takes the implant of its neighbours
set filler_cells {}
foreach {flavour suffix} {RVT R LVT L SLVT SL} {
  if {$flavour in $::env(VT)} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend filler_cells ${cell}_ASAP7_75t_$suffix
    }
  }
}
