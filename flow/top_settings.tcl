# Top level settings, by stage

# floorplan
set design hailstone_ct
set bank_master hailstone_bank
set row_pair 0.54
# Strips on the left and bottom edges for the clock trunk and the port buffers
set left_margin 5.40
# Bank origins in y sit on multiples of 2.16 um, where row pairs (0.54 um) and the M4 tracks (0.048 um)
# meet, so the banks' M4 pins lie on the top's tracks. With banks of 97.74 um that takes these two.
set bottom_margin 6.48
set channel 8.10
# The top's own cells over the spine, which must also hold the intake pins at the pin pitch
set spine_utilization 0.50
set pin_pitch 0.096
set bank_halo 1.08
# Instance, orientation, column and row of each bank
set bank_places {
  {u_bank0 R0 0 0}
  {u_bank1 R0 0 1}
  {u_bank2 MY 1 0}
  {u_bank3 MY 1 1}
}
set pin_depth 0.240
set intake_pins {in_valid in_lane_valid in_addr in_warp in_beat in_tag in_ready}
set l1_pins {l1_valid l1_line l1_sector l1_lanes l1_warp l1_tag l1_ready}
set register_pins {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata scan_en scan_in scan_out}
set corner_pins {core_clk core_rst_n}
set vertical_pin_layers {M5 M7}
# The left edge pins stay off M6, whose straps run out to the die edge.
set horizontal_pin_layers {M4}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
# M7 and M8 straps are at the widest that the kit allows (its width table and maximum width), so the
# drop from the bumps to the banks' centres is cut by their density instead.
set m7_width 0.544
set m7_pitch 5.4
set m8_width 2.0
# Bumps of each supply on a 40 um pitch, the two supplies 20 um apart
set bump_pitch 40.0
set bump_offset 10.0
# A fifth of the bump pitch, so that every bump row lies on an M8 strap of its own supply
set m8_pitch 8.0
# M9 carries each bump's current to the M8 straps between bump rows. The kit allows M9 2 um wide at most,
# so each bump column is a group of three straps, 10 um across, under the bump's footprint. Widths and
# pitch are whole M9 tracks (0.08 um). At a pitch of 3.04 um (1.12 um apart, above the kit's 1 um) the grid
# builder dropped the middle strap of every group without a message; at 4 um it keeps all three. Each strap
# of a group gets a pin and a feed point at every bump of its supply.
set m9_width 1.92
set m9_group 3
set m9_group_pitch 4.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55

# scan
set scan_chains 8
set scan_skip {*first_stage* *synced*}
set register_clock reg_clk

# spares
source [file join [file dirname [info script]] spare_mix.tcl]
# Islands, each region {name x0 y0 x1 y1 columns rows clocks} in um: three along the lower half of the left
# channel, clear of the trunk's row at its centre, the one at the mouth in the register front on reg_clk,
# and two columns of six over the spine between the banks' halos, whose lowest row also reaches the intake
# foot below the banks.
set spare_regions {
  {register_front 6.48 105.30 112.86 108.00 3 1 {reg_clk core_clk core_clk}}
  {spine 113.94 0.54 147.42 210.06 2 6 core_clk}
}
# The logic area must lie within the reach of an island's cells. The margin strips hold the clock trunk
# and the port buffers, get no island and are reported apart.
set spare_logic_area {
  {spine 112.86 6.48 148.50 210.06}
  {register_front 5.40 104.22 112.86 112.32}
  {intake_foot 112.86 0.54 148.50 6.48}
}
set spare_margin_strips {
  {left 0.00 0.00 5.40 210.60}
  {bottom 0.00 0.00 255.96 6.48}
}
set spare_reach 25.0

# clock tree
set clock_wire_layer M5
# The trunk runs up the left margin and along the left channel to the spine's centre, with a buffer
# at most trunk_step um apart. Five buffers put the published mean below inside the range of the trunk's
# flavours (about -20 to +40 ps at SS), which must cover the tree's spread of some 30 ps between placements.
set trunk_step 50.0
set trunk_buffer BUFx24_ASAP7_75t_L
# Mean clock arrival at the balanced registers that the integration notes publish (497.6 ps at SS and
# 295.3 ps at FF), as balanced_mean reads it on release 1.3's final top with sign-off's extraction: late at
# the slow corner and early at the fast, derates included. The routed repair chooses the trunk's flavour
# to hold it.
set balanced_mean_published {533.1 283.3}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set clock_skew_limit 30
# The chain of single-load buffers below the root hangs two trunk steps back from it. Its wire, some
# 190 um out and back, changes less between corners than the buffers do, and puts the mean at both
# corners within the trunk flavours' reach of the published figures.
set root_hang_stations 2
set bank_clock_pin core_clk
# Early group: the registers of each part are clocked ahead of the balanced leaves by its offset (ps at the
# slow corner, by the flow's estimate), through their own clock gate hung from a tap higher up the tree.
# The offsets are derived in the specification's Clocking section from the intake diagnosis.
set early_parts {
  head {
    registers {u_intake.head_lane_valid* u_intake.head_addr* u_intake.head_warp* u_intake.head_beat* u_intake.head_tag*}
    offset 88
  }
  t1 {
    registers {u_merge.t1_leader* u_merge.t1_bank* u_merge.t1_lane_pass* u_merge.t1_slot* u_merge.t1_line*
               u_merge.t1_sector* u_merge.t1_lanes* u_merge.t1_bucket* u_merge.t1_signature* u_merge.t1_warp*
               u_merge.t1_beat* u_merge.t1_tag*}
    offset 48
  }
}
set early_group {}
dict for {part fields} $early_parts {
  lappend early_group {*}[dict get $fields registers]
}
set early_tap_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Gated branches later than this after the ungated registers' mean get a smaller first buffer (ps).
set gate_trim_tolerance 3.0

# electrical repair at placement and global route: margins on Liberty's slew and capacitance limits,
# since sign-off's extraction reads the finished wires
set slew_margin 10
set cap_margin 10

# timing repair, after the tree and at global route
set setup_margin 10
set hold_margin 10
# Repair may size the scan flops within their own family, so that a flop drives a long net itself.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
foreach {flavour suffix} {RVT R LVT L SLVT SL} {
  if {$flavour ni $::env(VT)} {
    lappend dont_use *_ASAP7_75t_$suffix
  }
}

# repair on the routed database: setup is kept above the setup target of the top's sign-off (+44.7 ps),
# since the repair gives slack above its margin back for power
set routed_setup_margin 45

# routing
set route_bottom M2
set route_top M7
set route_adjustment 0.25
# Detailed routing starts only from global routes without overflow and with timing within these margins
set route_setup_allowance -10
set route_hold_allowance 0

# finishing
set filler_cells {}
foreach {flavour suffix} {RVT R LVT L SLVT SL} {
  if {$flavour in $::env(VT)} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend filler_cells ${cell}_ASAP7_75t_$suffix
    }
  }
}
