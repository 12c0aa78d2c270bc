Attempts of release 1.2
=======================

Release 1.2 lays the top out again from release 1.1's sources with the crosstalk cures on at every stage,
and recovers the intake's hold buffers and the cells around them at their causes. Each run below took the
top from synthesis to global route (``make top-route LAYOUT_THREADS=4`` into a folder of its own) on the
released bank, and was judged there, by the causes that the diagnosis found (record Diagnosis of the top's
intake hold, T0's paths and the crosstalk cures). Only the chosen configuration went on to detailed routing,
sign-off and flat timing. The cell counts are the top's placed cells at global route after its repair, taps,
end caps and fill aside; hold buffers are the cells that hold repair added. Setup and hold are the flow's
worst at the end of the repair at global route, by its own estimates. Offsets are the flow's slow-corner
estimate of how far each early part leads the balanced registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run before
     - Offsets (T0, T1)
     - Hold buffers
     - Cure buffers
     - Placer buffers
     - Placed cells
     - Setup, hold
   * - base
     - release 1.1's flow and tree, cures off at placement, tree and routing
     - none
     - 1,951
     - 142
     - 1,302
     - 19,400
     - +30.7, +10.6 ps
   * - a0
     - cures on at every stage (the diagnosis)
     - none
     - 1,968
     - 3,460
     - 1,621
     - 23,112
     - +32.5, +10.0 ps
   * - a1
     - T0 and T1's copies early, tap buffers placed at the clock gates
     - 54, 15
     - 1,253
     - 3,530
     - 1,841
     - 22,802
     - +45.9, +10.0 ps
   * - a2
     - tap buffers beside the driver of the tapped net
     - 52, 18
     - 1,055
     - 3,589
     - 1,761
     - 22,582
     - +42.0, +10.0 ps
   * - a3
     - the early branch declared as a clock of its own; offsets asked 66 and 28
     - 64, 26
     - 980
     - 3,561
     - 1,773
     - 22,491
     - +36.5, +10.0 ps
   * - a4
     - offsets asked 70 and 30
     - 71, 26
     - 985
     - 3,541
     - 1,774
     - 22,469
     - +45.8, +10.1 ps
   * - a5
     - the placer keeps none of its buffers
     - 70, 38
     - 1,273
     - 4,013
     - 148
     - 21,523
     - +40.3, +10.2 ps
   * - a6
     - placement density 0.70, offsets asked 86 and 40 (taken back)
     - 79, 35
     - 935
     - 3,955
     - 797
     - 21,850
     - +39.7, +10.5 ps
   * - a7
     - all of T1's data registers early, not only the copies; scan flops sized within their family
     - 96, 46
     - 859
     - 4,059
     - 110
     - 21,200
     - +67.1, +10.8 ps
   * - a8
     - no electrical repair at placement (taken back)
     - 93, 45
     - 812
     - 3,544
     - 1,018
     - 21,445
     - +49.7, +10.7 ps
   * - a9
     - the kit's hold buffers allowed in repair (taken back)
     - 96, 46
     - 1,080
     - 4,101
     - 141
     - 21,495
     - +68.1, +12.7 ps
   * - a10
     - setup repair at global route on failing paths alone (taken back)
     - 96, 46
     - 850
     - 4,059
     - 110
     - 21,191
     - +27.0, +10.6 ps
   * - a11
     - hold repaired once, at global route
     - 96, 46
     - 826
     - 4,078
     - 110
     - 21,186
     - +26.9, +10.5 ps
   * - a12
     - hold repair keeps nothing in hand at ends that meet the margin; setup repair as before a10
     - 96, 46
     - 166
     - 4,078
     - 110
     - 20,526
     - +77.7, +10.1 ps
   * - a13
     - offsets asked 88 and 48, for flat skew
     - 80, 46
     - 191
     - 3,994
     - 99
     - 20,455
     - +52.3, +10.1 ps

What each step showed
---------------------

**a1, a2: the tap's place.** A tap buffer placed at the clock gate hangs a long wire on a net high in the
tree. In a1 that delayed every balanced register by about 18 ps, so the copies ended 60 ps behind T0 instead
of 42 and T0 to the copies needed 291 hold buffers. With the buffer beside the tapped net's driver (a2) the
balanced mean moved by 1 ps. The offsets are measured against the balanced mean, not against where the
part's own branch stood, since the copies' new gate had left them 20 ps late.

**a2, a3: the port delays' reference.** In a1 and a2 the constraints chose their reference pin among the
balanced registers with a procedure of their own. Sign-off restates port budgets against the mean of every
register of the clock, with a tolerance of 1% of that mean, so the group's share of the mean (about 3 ps at
the fast corner in a2, against 3.4 ps of tolerance) would have bounded the offsets to about half of what the
intake needs. In a3 the constraints declare the early branch as a generated clock, ``core_clk_early``, at the
taps, so that the sign-off helper's mean of ``core_clk`` is that of the balanced registers and sign-off's
restatement is exact. A first run with that clock in the flow's two-corner sessions gave 2,215 hold buffers
at global route: the timer gives a generated clock one corner's latency at both, as the sign-off command's
notes warn. The constraints therefore give the branch back to ``core_clk`` in any session of several corners,
once the helper has chosen its reference pin. In a single-corner session both forms time every path the
same, which a comparison on a2's tree showed to 0.1 ps.

**a5: the placer's buffers.** The timing-driven placer had kept 2,139 buffers, sized for ideal clocks, and
the cure buffered 1,087 of their nets again. Without them the top placed 946 fewer cells, though the cure and
hold buffers rose.

**a6: density.** A denser placement (0.70) did not shorten the spine's nets enough to change the cures, left
an overflow of 51 after incremental routing, and was taken back.

**a7: the group's edge.** With T0 early and only the copies early behind it, 283 of a6's hold buffers went to
T0's paths into the rest of T1 (signatures, buckets, lanes, sectors), whose hold slack was 45 ps at worst. With all
of T1's data registers early at the intermediate offset, those paths lose only the difference between T0 and
T1, and T1's own paths into the steer stage, with medians of 76 ps from the copies and 114 ps from the other
registers, take the rest. This replaces the plan of
T0 and the copies alone (specification, Clocking). The scan flops were also allowed to take larger sizes of
their own family; 648 did, but the cure still buffered most of their long nets.

**a8, a9, a10: taken back.** Without electrical repair at placement the tree stage started 448 ps short of
setup and added 1,028 buffers. The kit's hold buffers gave more hold cells, not fewer. Setup repair on
failing paths alone at global route left the hold count as it was and cost 40 ps of setup.

**a11, a12: hold repair.** Repairing hold once, after the cure at global route, changed little by itself. The
census of a11's global routes after the cure showed 85 ends under the 10 ps margin, needing 895 ps in all,
for which the repair added 824 buffers: it also pads ends that already meet the margin. With the layout
tool's option to keep nothing in hand there (tools/), the same repair added 121 buffers in a trial on a11's
database and every end met the margin; in a12, 164.

**a13: flat skew.** a12's T0 led by 96 ps, and flat timing of its final layout read a skew of 98.3 ps at the
slow corner against the limit of 100. Asking 88 and 48 ps, the tap search settled on 80 and 46 ps, and flat
skew fell to 86.8 ps, with 58 hold buffers back on the intake pins.

Power
-----

a13 was routed, signed off and timed flat. Every target held but power. With release 1.1's bench the bank
reads 29.70 mW at TT on the workload (29.63 mW in release 1.1's runs, on release 1.0's bench), so the four
banks take 118.81 mW and the top may use 6.19 mW of the 125.0 mW target; a13's top read 6.57 mW. The top's
power is mostly its flops (3.2 mW, clock pins) and its clock tree (2.0 mW); the cure buffers take 0.67 mW.
Each run below was rebuilt from its first changed stage and judged by the sign-off command's slack and power
checks alone (``--only slack,power``), and flat timing for the last. Power is the top's own; the total adds
the banks' 118.81 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from a13
     - Top power
     - Total
     - Setup, hold at sign-off
     - Placed cells
     - Outcome
   * - a13
     - none
     - 6.57 mW
     - 125.39 mW
     - +73.0, +4.5 ps
     - 20,455
     - power missed
   * - a14
     - power recovery at global route down to the setup margin
     - 6.39 mW
     - 125.21 mW
     - +38.2, +4.2 ps
     - 20,477
     - setup target missed, taken back
   * - a15
     - scan flops kept at x1
     - 6.53 mW
     - 125.34 mW
     - hold -0.07 ps
     - 20,514
     - taken back
   * - a16
     - a repair stage on the routed top, recovering power above a 45 ps setup margin
     - not timed
     - not timed
     - flow: +65.0, +10.1 ps
     - 20,471
     - the recovery round was taken back by the repair itself; the stage kept for hold
   * - a17
     - a16, and clock tree buffers of at most x12f
     - 6.36 mW
     - 125.18 mW
     - +59.5, +9.8 ps
     - 20,424
     - power missed
   * - a18
     - a16, clock tree buffers of at most x8 and an x12f root for each clock net
     - 6.22 mW
     - 125.03 mW
     - +83.5, +8.8 ps
     - 20,564
     - cells missed
   * - a19
     - a18, and power recovery at global route above the 45 ps margin
     - 6.17 mW
     - 124.98 mW
     - +59.1, +7.4 ps
     - 20,549
     - cells missed
   * - a23
     - a19's flow with clock tree buffers of at most x12f and an x12f root (release 1.2)
     - 6.08 mW
     - 124.89 mW
     - +55.0, +6.7 ps
     - 20,335
     - every target met; flat setup +47.4 ps, hold +8.5 ps, skew 92.2 ps

The clock tree's power fell with its largest buffers. a23's tree, with x12f roots and leaves of at most
x12f, has 317 buffers where a17's, with x24 roots, had 394, and it takes 1.64 mW against a13's 1.97 mW. Recovery before the repair at
global route gives back cells on paths with more than 45 ps of setup slack, the top's sign-off target being
+44.7 ps; without that floor (a14) it took setup to +38.2 ps. The repair stage on the routed top ends the
hold misses that detailed routing leaves (a15's scan path at -0.07 ps).

a20 to a22 grouped ``scan_en``'s loads by place behind two levels of buffers before the electrical repair,
since that repair had grouped them by count (one buffer drove 64 flops over 200 um). The cure then buffered
the leaf nets instead, and the tree stayed at 538 to 564 buffers. It was taken back.

Scan chains
-----------

The re-order after the tree takes each early part as one clock group. In release 1.2's routed top, as
``make check-scan`` traces it, the group lies in two chains: chain 0 holds 63 of T1's registers followed at
once by all 304 of T0's, and chain 1 holds the other 473 of T1's in one run. No other chain holds a register
of the group, so the offset falls on the one shift path into each run and the one out of it. The shift through
every chain passes on the placed and routed netlists, flat shift hold at the fast corner is +10.1 ps, and 21
hold buffers feed scan inputs (49 in release 1.0's top).

Not checked
-----------

a12, a13 and a23 were timed flat; a13 to a23 were routed in detail and judged by the sign-off command's slack
and power checks. The runs of the first table are compared at global route, by the flow's estimates. Every
power and slack figure through the register files rests on their typical-only views and is an estimate.
