Scan chains ordered by clock group
==================================

The chains were stitched by location after global placement, before the clock tree existed. A shift path
then often launched on an early clock leaf and captured on a late one, and hold repair padded it. In the
bank's seventh sign-off run 2,220 of the 2,738 hold buffers led to scan inputs, and at the top 1,820 of
3,585. Hold at the fast corner was +7.1 ps in the bank, +10.3 ps at the top and +8.4 ps flat.

The fix
-------

The chains are now ordered again in the clock tree stage of each level, after the tree is built and
before any timing repair (``scan_reorder`` in the scan script). In the bank the flops of all eight chains are
pooled, and at the top those of the eight segments ahead of the banks and, apart, those of the ``reg_clk``
chain. Flops are grouped by the net that clocks them, a leaf buffer or a clock gate, and the groups are dealt
out to the chains by the height of their centre, each chain keeping its length (1,202 or 1,203 flops in a
bank chain, 623 or 624 in a top segment ahead of the banks). Inside a chain the groups follow one another by their clock
arrival, and inside a group the nearest flop comes next. The ports stay where they are, and the banks'
chains and the top's tail flops keep their places.

The first version went from the latest group to the earliest. That left the step up at the chain's two
ends, where the scan input port and the next segment are timed from the mean clock arrival without credit
for the tree's common path: flat hold at the fast corner came out at +7.2 ps, on the path from
``scan_in[7]`` to the first flop of the top's chain 7. Each segment now starts at the group just below the
mean arrival, runs down to the earliest, steps up to the latest and runs down to the group just above the
mean, so the one step up lies inside the segment, where the common path is credited. Flat hold went to
+11.5 ps for 38 more hold buffers at the top.

The top's own repair also lost 3,331 buffers that served no limit at this stage: the layout tool buffers
nets into and over hardened blocks against crosstalk, which neither the specification nor sign-off asks for
(see the cell accounting record). Those cures are turned off in the tool's options. The table gives the
top with the re-order alone and with both changes.

Results
-------

Cells and areas are the placed cells of the final database by origin, from ``make cell-origins``, taps and
end caps included and fill left out. A hold buffer counts where its chain of hold buffers ends. Slacks are
sign-off's, at the fast corner for hold and the slow corner for the worst setup in ``shift``, which is a path
from a port in both runs. The bank's runs are its seventh (commit d4ccf55), the re-order alone (commit
030a2bc, eighth run) and the final one with the register file derates of the register file corners record
(tenth run).

.. list-table:: Bank
   :header-rows: 1

   * - Figure
     - Seventh run
     - Re-ordered
     - Final
   * - Hold buffers
     - 2,738
     - 721
     - 870
   * - feeding scan inputs
     - 2,220
     - 138
     - 157
   * - feeding register data inputs
     - 400
     - 409
     - 547
   * - feeding register file inputs
     - 86
     - 102
     - 99
   * - feeding logic (clock gates' enables and others)
     - 32
     - 72
     - 67
   * - Placed cells, sign-off's count (taps aside)
     - 26,597
     - 24,700
     - 24,845
   * - Placed cells with taps and end caps
     - 27,865
     - 25,968
     - 26,113
   * - Cell area, sign-off
     - 5,511.6 um2
     - 5,372.2 um2
     - 5,362.0 um2
   * - Hold at FF, ``func`` and ``shift``
     - +7.1 ps
     - +11.8 ps
     - +11.2 ps
   * - Worst setup at SS in ``shift``
     - +4,657.3 ps
     - +4,652.1 ps
     - +4,655.4 ps
   * - Worst setup at SS in ``func``
     - +75.5 ps
     - +73.1 ps
     - +71.6 ps

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Eighth run
     - Re-ordered, crosstalk cures on
     - Final
   * - Hold buffers
     - 3,585
     - 1,772
     - 1,978
   * - feeding scan inputs
     - 1,820
     - 91
     - 49
   * - feeding register data inputs
     - 1,575
     - 1,586
     - 1,824
   * - feeding logic
     - 190
     - 95
     - 105
   * - Electrical repair buffers
     - 3,453
     - 3,500
     - 135
   * - Placed cells, sign-off's count (taps aside)
     - 24,686
     - 22,826
     - 19,114
   * - Placed cells with taps and end caps
     - 28,300
     - 26,440
     - 22,728
   * - Cell area
     - 3,776.2 um2 (sign-off)
     - 3,638.0 um2 (cell origins, taps aside)
     - 3,321.6 um2 (sign-off)
   * - Hold at FF, ``func`` and ``shift``
     - +10.3 ps
     - not signed off
     - +11.4 ps
   * - Worst setup at SS in ``shift``
     - +162.1 ps
     - not signed off
     - +171.0 ps
   * - Worst setup at SS in ``func``
     - +63.0 ps
     - not signed off
     - +44.7 ps

.. list-table:: Flat assembly, ``make flat-timing``
   :header-rows: 1

   * - Figure
     - Before
     - Final
   * - Hold at FF, ``func``
     - +8.4 ps
     - +11.5 ps
   * - Hold at FF, ``shift``
     - +8.4 ps
     - +11.5 ps
   * - Setup at SS, ``func``
     - +54.4 ps
     - +34.4 ps

Most of the top's hold buffers that remain, 1,372 of 1,978, lie between the ``in_addr`` pins and the intake's
head registers, and most of the rest behind the other intake pins. The intake's minimum input delay is 0 ps
from the mean clock arrival, and the port's path gets no credit for a common clock path, so each of these
inputs needs about 30 ps at the fast corner. Clocking the intake's head registers a little early would
remove them; the sign-off clock check allows registers on port paths 30 ps from the mean.

The worst hold paths are now direct connections inside one leaf and paths from ports, at the hold margin of
the flow (10 ps): the bank's ``u_drain_queue`` entry 145 to entry 99 (+11.2 ps) and, flat, the same path in
``u_bank3``.

Chains on the routed netlists
-----------------------------

``make check-scan`` traces every chain of the placed and routed netlists of both levels and shifts a
pattern through each in four-state simulation. It passed on all four:

::

    bank_final  PASS scan shift: 8 chains of hailstone_bank; scan trace: 8 chains of hailstone_bank,
                1202 to 1203 flops, every scan flop on one chain
    top_final   PASS scan shift: 9 chains of hailstone_ct; scan trace: 9 chains of hailstone_ct,
                51 to 5437 flops, every scan flop on one chain

The trace finds 5,432 flops in chain 0 and 5,437 in chains 1 to 7 (the top's 623 or 624 flops, the banks'
chains and the tail flop), and 51 in chain 8 on ``reg_clk``.

Tried and taken back
--------------------

The scan stitch at placement removes the buffers and tie cells that drove the scan ports' old nets, but it
stops at an inverter, and seven inverters at the top were left driving nothing. With inverters removed as
well, the top was laid out again: the seven were gone, but the routed top read flat hold +6.4 ps at the fast
corner on a scan input of a drain buffer (the flow's own final report +7.7 ps), against +11.5 ps on the
released layout, because detailed routing moved that path after the last hold repair. The change was taken
back, and the seven inverters stay until a hold repair follows routing.

Not checked
-----------

The order inside a clock group is by distance only, and the jumps between groups cost wire: the bank's
total wire length went from 189,219 um in the seventh run to 203,096 um with the re-order (7.3% more) and
202,741 um in the final run. The bank still routes without a violation, and the wire's share of setup and
power was not separated from the other changes. Hold repair is global, so the counts of hold buffers on functional paths move between runs by a
few hundred without a change to those paths (the bank's register data inputs: 409 and 547).
