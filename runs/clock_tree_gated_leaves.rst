Clock tree: gated leaves and the mean clock arrival at 1.1 GHz
==============================================================

The plan for release 1.4 lists gated launches that arrive late as one cause of lost setup at 909 ps
(specification, Release 1.4). We read the clock arrivals of both levels at the tree stage, after global
routing and on the final extraction, grouped by the clock gate above each register, and checked the top's
mean arrival against release 1.3's (design review, G4). The figures before are main's build at commit
aa5ca09 (2026-12-22, 00:08), the figures after are the flow at commit 1eeaabb (2026-12-22, 02:00), all at
CORE_PERIOD = 909 ps.

Top: no late gated leaves
-------------------------

A first reading put the top's gated registers about 35 ps after the ungated ones. It counted the 56
``reg_clk`` registers, at about 99 ps, among the 613 ungated ``core_clk`` registers. Apart, the two groups
arrive together at every stage (late arrivals at SS with derates, the early group left out):

.. list-table::
   :header-rows: 1

   * - Stage (aa5ca09)
     - Ungated, 613 registers
     - Gated, 3,566 registers behind 36 gates
   * - tree, the flow's estimate
     - 548.7 ps
     - 550.6 ps
   * - global route
     - 564.8 ps
     - 565.6 ps
   * - final, sign-off's extraction
     - 521.3 ps
     - 524.6 ps

The tree stage's estimate is about 26 ps late on both branches alike, so it moves no skew. The gate's own
delay is estimated well (35.6 ps against 35.2 ps extracted). The gap lies above the gates: on a register's
clock path the cells lose 17.3 ps and the wires 8.9 ps from estimate to extraction. The layout tool prices
clock nets by their routing layers, and the routed clock nets extract at 0.135 fF/um (12,057 um, mostly on
M3, M4 and M7) against M5's 0.172 fF/um, so every buffer drives less than estimated. The tool's estimate from
extraction rules read the same tree within 6 ps of the final figure, but with it the tree builder built a
different tree, 38 ps faster by that same estimate, so it was not taken into the flow.

Bank: late gated branches
-------------------------

In the bank the gate groups spread from -10.9 to +15.9 ps around the ungated registers on the final layout,
and the p0 and p1 stages, which launch the bank's worst paths, came 7.2 and 9.4 ps late. Two causes:

- 228 of the 340 gates drive a BUFx24 as their first buffer. An ICGx1 into a BUFx24, with a 50 to 60 ps edge
  at its clock pin, takes 42 to 45 ps against 38 ps, which the tree builder does not count.
- The SRAM clock buffers, hooked up after the tree, load two nets that also feed 19 drain queue gates, and
  those branches came about 8 ps later than the tree had built them.

The fix sizes the first buffer behind each gate whose registers lie more than 3 ps after the ungated mean,
by the timer, choosing the smaller cell that brings them nearest. The tree stage now reports the gate groups
at both levels::

    late gated branches trimmed: 25, worst offset from the ungated mean 14.1 ps before, 10.5 ps after
    latest gate group: u_drain_queue.g_entry[123].u_gate.u_cell, 236.7 ps, +3.5 ps from the ungated mean

At the top no branch is over the tolerance, so nothing is trimmed there. Three other attempts were not kept.
Hooking the SRAMs up before the tree balanced every gate group, but the SRAMs lost the early clock that their
read paths use, and the tree stage's setup after repair fell from +35.9 to +20.5 ps. Sizing the SRAM feed
nets' drivers again won back only 1.5 ps. Trimming early branches with larger buffers as well left the
flow's final setup of the bank at 36.8 to 43.8 ps in three runs, against 46.4 to 53.4 ps in three runs
without a trim.

The top's mean clock arrival
----------------------------

The mean arrival of the top's balanced registers was already outside release 1.3's by 9.6 ps at SS on main's
build. We measure it flat with ``make clock-groups``, midway between early and late as the sign-off helper
counts it. Release 1.3's layouts read 497.8 and 303.6 ps there, where its hand-off constraints state 497.6 and
295.3 ps. The tree at 909 ps has 448 buffers with 386 leaves against release 1.3's 351 and 284, so its leaves
drive fewer registers. On a balanced register's clock path the cells take 13.9 ps less and the wires 4.9 ps
more than in release 1.3.

Three fixed settings did not hold the mean within 5 ps at both corners:

.. list-table::
   :header-rows: 1

   * - Setting
     - SS
     - FF
   * - release 1.3
     - 497.8 ps
     - 303.6 ps
   * - main's build
     - 488.2 ps
     - 304.2 ps
   * - RVT BUFx12f root
     - 490.2 ps
     - 304.4 ps
   * - RVT BUFx10 root
     - 501.1 ps
     - 309.4 ps
   * - RVT BUFx16f trunk
     - 494.9 ps
     - 302.7 ps
   * - RVT BUFx16f trunk, top placed again with the bank's new views
     - 507.3 ps
     - 311.9 ps
   * - trunk and root as built, top placed again (1eeaabb)
     - 498.4 ps
     - 313.7 ps

The same netlist placed twice moved the mean by 12 ps at SS and 9 ps at FF, more than the 5 ps allowed.
A trim on the routed top that turns the root and trunk cells RVT one by one could only add delay, about 8 ps
at SS and 3 ps at FF each, and kept none on the last layout. With 20 ps added to the bank's clock tree path
in its view, the tree put the bank pins 22 ps earlier and the top's registers moved by 3 ps. The trunk stays
LVT BUFx24.

Release 1.3's mean against release 1.2's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's mean was about 27 ps later than release 1.2's, with 351 tree buffers against 317. We rebuilt
release 1.2 from commit 502fcb8 as far as the top's final layout (``make top-final``, 2026-12-22, 03:09 UTC)
and release 1.3 from commit f64b45b (03:11 UTC), and read both with the script of ``make clock-groups`` at
this commit, pointed at the rebuilt layouts. Release 1.2 reads 470.4 ps at SS and 290.9 ps at FF, release 1.3
its known 497.8 and 303.6 ps. A second build of 502fcb8 gave the same figures, and the rebuilt top has release
1.2's 126 hold buffers.

Two things moved the mean. The first is the extraction that it is read on. Since commit 59d6ede the top's
final extraction is sign-off's, made by OpenROAD's extractor, in place of the layout tool's own, and it gives
the clock wires more delay. Release 1.2's final DEF, extracted by the flow's script of f64b45b, reads 477.7
and 297.4 ps, and a build at 59d6ede gives exactly these figures. That accounts for 7.3 ps at SS and 6.5 ps at
FF, mostly in the trunk and the upper levels of the tree.

The second is the top's tree, 20.1 ps at SS and 6.2 ps at FF on the same extraction. The trunk, the root, the
tree's settings and buffer list are the same in both releases, and every tree buffer is LVT in both. The first
four levels below the root differ by less than 3 ps at SS. Below them most paths pass one more buffer (10.15
buffers from the root on average, the root included, against 9.36), with more BUFx6f and BUFx4 and fewer
BUFx8, and that part takes 17.0 ps more at SS and 11.1 ps more at FF. The clock gates and their own branches
are the same within 3 ps. From the root's input down, the cells take 21.2 ps more at SS and the wires 1.2 ps
less. Arrivals below are flat, midway between early and late, averaged over the balanced registers of the top.

.. list-table::
   :header-rows: 1

   * - Part, SS / FF
     - Release 1.2 rebuilt (502fcb8)
     - The same, sign-off's extraction
     - Release 1.3 rebuilt (f64b45b)
   * - Corner pin to the root's input (three LVT BUFx24)
     - 109.9 / 73.2 ps
     - 112.2 / 75.1 ps
     - 112.4 / 75.2 ps
   * - Root's input to the fourth buffer below it
     - 201.3 / 127.2 ps
     - 207.4 / 132.3 ps
     - 210.3 / 127.3 ps
   * - Fourth buffer to the register
     - 159.2 / 90.5 ps
     - 158.1 / 90.0 ps
     - 175.1 / 101.1 ps
   * - Balanced mean (sum of the above)
     - 470.4 / 290.9 ps
     - 477.7 / 297.4 ps
     - 497.8 / 303.6 ps
   * - Gate and its branch, 3,566 gated registers
     - 92.0 / 50.2 ps
     - 91.2 / 49.9 ps
     - 88.9 / 48.7 ps
   * - Buffers on a register's path from the root, the root included
     - 9.36
     - 9.36
     - 10.15
   * - Bank's root buffer input, ``u_bank0``
     - 272.1 / 181.4 ps
     - 281.8 / 189.1 ps
     - 280.6 / 184.3 ps
   * - Bank's own insertion to its registers
     - 190.5 / 112.8 ps
     - 190.5 / 112.8 ps
     - 196.8 / 115.9 ps

No single change made the tree deeper. We built the top at each commit between the releases that changes its
layout, from 03:41 to 04:47 UTC, and read it the same way. The bank's spare pins, with both netlists
synthesized again, and the spare islands on release 1.2's netlists each left the mean a little earlier. Merged
(8d50491), they gave a tree of 351 buffers and a mean 48 ps later at SS and 29 ps later at FF. The bank's SRAM
clock buffers, fed one level higher (8b12b19), changed only the bank's layout and views, the top being placed
as before, and took the mean 30 ps earlier again. The bank's registers are not in the mean, so its views act
only through the tree builder, which balances the top's registers against the banks' pins plus the insertion
in those views. The mean does not follow that insertion in step (the latest clock path below is the view's
``max_clock_tree_path`` at the smallest input slew).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Mean, SS / FF
     - Tree buffers
     - Bank view's latest clock path, SS
   * - 502fcb8
     - release 1.2
     - 470.4 / 290.9 ps
     - 317
     - 206.0 ps
   * - 7760112
     - bank spare pins, both netlists synthesized again
     - 467.5 / 290.6 ps
     - 337
     - 217.4 ps
   * - 0b3b5f4
     - spare islands on release 1.2's netlists
     - 464.2 / 285.8 ps
     - 317
     - 208.8 ps
   * - 8d50491
     - both of the above
     - 518.6 / 319.7 ps
     - 351
     - 224.3 ps
   * - 59d6ede
     - sign-off's extraction, on release 1.2's netlists
     - 477.7 / 297.4 ps
     - 317
     - 206.0 ps
   * - 717bd0f
     - 8d50491 with sign-off's extraction
     - 528.0 / 326.7 ps
     - 351
     - 224.3 ps
   * - 8b12b19
     - the bank's SRAM clock buffers one level higher
     - 497.8 / 303.6 ps
     - 351
     - 214.0 ps

Commits 8afc117, 1f52dc0, 8a6075d and 36804df gave the figures of 7760112, 8d50491, 502fcb8 and 717bd0f in
that order. A build of 177813d, the bank's spare pins before they had a place, stops at the bank's floorplan.
The 27 ps of release 1.3 are thus the extraction plus the tree that the tree builder made from release 1.3's
placement and bank views. Small changes to either moved the mean by 30 to 50 ps in these builds, more than the
10 ps seen between placements above, and the views moved it where the trial with 20 ps added to the bank's
view did not. Why the builder put one more level below the fourth for these inputs was not traced. None of
these builds was signed off, and the hand-off constraints' figures (``make mean-arrival``) were not made for
them, since ``make views`` was not run.
Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - aa5ca09
     - 1eeaabb
     - Limit or goal
   * - Top, ungated / gated late arrival, SS, flat
     - 521.4 / 524.7 ps
     - 531.7 / 535.3 ps
     -
   * - Top gate groups from the ungated mean, SS
     - -4.0 to +8.1 ps
     - -3.6 to +8.1 ps
     -
   * - Bank p0 / p1 from the ungated mean, final
     - +7.2 / +9.4 ps
     - -1.4 / -0.8 ps
     -
   * - Bank gate groups from the ungated mean, final
     - -10.9 to +15.9 ps
     - -10.8 to +7.3 ps
     -
   * - Top's balanced mean, flat, SS / FF
     - 488.2 / 304.2 ps
     - 498.4 / 313.7 ps
     - 497.8 / 303.6 ps, within 5 ps
   * - The same, as the hand-off constraints resolve it
     - 488.0 / 294.7 ps
     - 498.2 / 304.0 ps
     - 497.6 / 295.3 ps, within 5 ps
   * - Skew across both levels, SS / FF
     - 95.3 / 66.2 ps
     - 94.4 / 67.9 ps
     - 100 ps
   * - Insertion delay, SS
     - 501.6 ps
     - 510.4 ps
     - 595 ps
   * - Bank's own skew / insertion delay, SS
     - 38.0 / 218.6 ps
     - 35.9 / 216.1 ps
     - 40 / 250 ps
   * - Setup at SS, bank / top / flat (worst paths)
     - +54.5 / +53.3 / +54.1 ps
     - +48.0 / +49.3 / +48.0 ps
     - 0
   * - Hold at FF, bank / top / flat
     - +11.9 / +8.8 / +6.8 ps
     - +7.3 / +10.6 / +7.1 ps
     - 0
   * - Register file paths at the kit's slow ratios, worst class
     - +45.2 ps
     - +49.0 ps
     - 0
   * - Top placed cells / hold buffers
     - 21,062 / 89
     - 21,065 / 114
     - 21,100 / 600
   * - Bank placed cells
     - 25,090
     - 25,236
     - 25,722

Sign-off's slack check on the top at 909 ps (``--only slack``) gave +51.9 ps of setup and +10.6 ps of hold
after the change. The bank's worst paths before started at p0 registers clocked 15.2 ps after their capture
registers (235.6 against 220.3 ps, late arrivals). After the change the worst runs inside the drain queue between ungated registers, from
``read_pointer`` to ``head_location``, with 698 ps of logic that came out longer after the tree stage's
repair, so setup is about 6 ps lower in the bank and flat. It was not shown whether the trim or the
repair's variation between runs costs those 6 ps. Power was estimated at TT with the timer's default activity only, not on the workload:
the bank's clock network fell from 6.90 to 6.73 mW and the assembly from 251.1 to 250.7 mW.

Open
----

- The top's mean is 10.1 ps over release 1.3's at FF by the flat measure (8.7 ps by the hand-off
  constraints' own), so ``make clock-groups`` fails at the fast corner. Either a trim that can also take delay
  off at FF, on the routed top, or a new mean published in the integration notes as a change for chip
  integration is needed (design review, G4).
- Not run: sign-off of either level, power on the workload, the metal-only trials on the new layouts, and the
  hand-off package.
