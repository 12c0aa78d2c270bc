First route of the top
======================

These runs took the placed top through its clock trunk and tree, timing repair, global and detailed routing,
fill and the GDS merge with the bank, each stage on the bank's final abstract and timing views. Slack is the
flow's own, at the slow corner for setup and the fast corner for hold, with the 5% derates. The bank's arcs
come from its timing views, and the SRAM arcs inside them rest on the SRAM's typical-only model, so every
figure here is an estimate.

Clock trunk and tree
--------------------

The first trunk had a ``BUFx12f`` every 45 um, seven in all, from the corner pin up the left margin and along
the left channel to a root at the spine's centre (130.68, 107.46 um). The tree was then built below the root
with the root's net and the clock gates' outputs named as the nets to build on. That left two faults, as the
arrivals without derates at the slow corner show::

    clock_trunk_0/Y ... clock_trunk_6/Y    22.4 to 26.3 ps a stage, 180.2 ps at the root
    top flops nominal 434.3 .. 593.3 ps
    icg spine[0].u_drain_buffer.entries[0].u_gate.u_cell CLK 437.8

The trunk took 180 ps, and the 38 clock gates sat level with the ungated registers, so every gated branch
came a full subtree late, 159 ps of spread at the top alone. The tree is now built from the ports, so that it
balances the gated branches and places the banks by the insertion delay in their timing views. The trunk then
goes in between the corner pin and the tree's root buffer, which moves to the spine's centre. With a
``BUFx24`` at most 80 um apart the trunk has three buffers over 232.7 um.

.. list-table::
   :header-rows: 1

   * - Tree
     - Trunk at the root
     - Top registers, nominal
     - Bank pins
     - Setup / hold after repair
   * - trunk of seven, tree on the root's net
     - 180 ps
     - 434 to 593 ps
     - 243 ps
     - +18.7 / +9.6 ps
   * - tree from the ports, trunk of three put in ahead of its root
     - about 100 ps
     - 533 to 545 ps
     - 296 to 301 ps
     - +41.6 / +10.0 ps

The banks' pins are clocked about 240 ps before the top's registers, which is what their internal tree takes
(180 to 234 ps at the slow corner by the views' clock tree paths).

Bank pins off the router's tracks
---------------------------------

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_bank0/scan_in[1] (hailstone_bank). 1356 pins have none

The banks stood at y = 5.40 and 111.78 um. Their M4 pins sit on the bank's own M4 tracks (0.048 um pitch), and
neither origin is a multiple of that pitch, so every pin lay half a track off the top's grid. Bank origins
now sit on multiples of 2.16 um, where row pairs and M4 tracks meet: the bottom margin is 6.48 um and the
channel 8.10 um (15 row pairs, within the specification's 12 um). The die grew from 255.96 x 210.06 to
255.96 x 210.60 um.

Pins against the supply straps
------------------------------

The next route ended with 110 violations, all at the die's edge, where port pins met straps that ran out to
the boundary: 42 shorts, 32 end-of-line keep-outs, 23 spacing, 8 end-of-line spacing and 5 corner spacing
markers on M4 to M7, for example::

    Short  net:in_addr[4] net:VDD  (115.200, 0.000) on M7
    Short  net:reg_rst_n net:VSS  (0.000, 103.744) on M6

The vertical M5 and M7 straps now end at the core's edge, clear of the pins on the bottom and top edges, the
first M5 pair stands 1.36 um in from the left edge instead of 0.30, and the left edge pins are on M4 only,
since M6 straps run out to that edge. The route then closed with no violation.

Names and the GDS
-----------------

The first sign-off run could not read the netlist, because a trunk buffer and its output net had one name
(``clock_trunk_0``). The buffers are now ``clock_trunk_N_buffer``. In the first GDS the mirrored banks lay
one bank width to the left of their places, over the spine: the reader takes relative LEF paths from the
DEF's folder, found no bank LEF and mirrored a dummy cell about its origin. The bank's LEF and GDS are now
given by full path, and a block's GDS adds only its own cells (its copies of the standard cells are skipped).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (fast)
     - Overflow or violations
     - Area
   * - placement
     - -22.2 ps, ideal clocks
     - not timed
     - 
     - 45,253 um2
   * - clock tree and repair
     - +29.7 ps
     - +10.0 ps
     - 
     - 
   * - global route, before and after repair
     - +20.4, then +33.4 ps
     - -0.8, then +10.1 ps
     - overflow 0
     - 
   * - detailed route
     - 
     - 
     - 0 violations
     - 
   * - final, extracted
     - +40.5 ps
     - +9.7 ps
     - 
     - 45,835 um2

Area is the flow's design area with the four banks (42,013 um2 of it), fill left out. These are the figures
of the last build, on the bank's views of its latest route.

Not done
--------

Detailed routing starts only from a global route within 10 ps of setup and 0 ps of hold, which every run
here met at the first try. No antenna repair was run (the kit has no antenna rules), and no DRC deck was run
by the flow.
