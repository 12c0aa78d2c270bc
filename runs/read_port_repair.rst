Repair of the read port arbiter
===============================

With instructions interleaved beat by beat, intake fell below one beat per cycle although every condition
of the interface's throughput statement held: four instructions in a group, HOLD 0x4E and lines in banks 0
and 1 gave 0.9507 beats per cycle over 12,000 cycles (design review, D3). A bank then sees k new lines and
3k merges in every 4k cycles. The merges need the read port, and so does each way drain, so the drains fit
only beside the new lines. The arbiter let a drain that had been refused four times take the read from a
merge. The merge then waited in P0, the next group's new lines had one drain fewer beside them, and the
bank fell one insert behind for each such drain until its queue filled and ``in_ready`` dropped. Release
1.4's RTL gives the same figures, so the earlier repair of the drain wait neither caused nor cured it.

Fix
---

The insert now goes first, and a refused drain takes the read from an insert after four refused cycles only
while the bank owes its drains a read. The bank owes one for each signature alias, counted from P1 (at most
seven), less each read a drain has taken, and the count is cleared in a cycle in which the read port has
nothing to serve. Beside a location conflict the drain still goes after four refused cycles, and after 511
it goes in any case. The bound follows from the interface's rules: a way line takes at most three merges,
so without an alias at most 384 inserts in a row need the read (specification, Read port arbitration).
Checks that came with the fix:

- the testbench's ``interleaved`` run (the case above) and four sweeps over two to eight instructions in a
  group, three HOLD values each, in two banks and in four, against 0.99 and no overflow;
- the drain-wait trials of ``same_way`` check both halves of the rule: beside merges the drain goes in the
  first cycle that leaves the read free, 21 cycles late in every bank, and beside aliases after four;
- the bank's assertions that a drain waits at most 511 refused cycles and takes a read from an insert only
  after four, and the pipeline model with whether a read is owed as a free input (Protocol models).

Before and after, from the testbench in the simulator (seed 1; sign-off's simulator gives the repaired
figures below):

.. list-table::
   :header-rows: 1

   * - Stream
     - Old arbiter
     - Repaired arbiter
   * - four instructions, banks 0 and 1, HOLD 0x4E, 12,000 cycles
     - 0.9507
     - 1.0000
   * - sweeps inside the throughput condition, 2,000 cycles each
     - 1.0000 for groups of two, 0.8705 to 0.9935 for most groups of three to eight
     - 1.0000 in every case, no overflow
   * - four banks, eight instructions (outside the condition)
     - 0.8705 at HOLD 60
     - 0.9910 to 1.0000, up to four overflows

Two streams showed that the old condition was too wide, and the interface now states them (design review,
D4 and D5). With lines in all four banks new lines arrive at one per cycle, and a bank's run of more than six
new lines leaves a drain without an entry in its drain buffer at the top; a 12,000-cycle simulation of seven
instructions outside the testbench gave 0.9882 with 21 overflows. A line in a victim entry whose signature
a later way line takes reads its bucket at every merge, which was found by reasoning and not run.

Layout runs
-----------

The bank's netlist changed only in the arbiter, and its layout passed at the first run with the bank's flow
unchanged. The top's netlist did not change, but its timing-driven placement follows the banks' views, and
the tree builder then put the root's only load, a buffer whose own only load stood beside the root, on the
way from the corner pin at 76.7, 5.1 um. Once the flow moved the root to the spine's centre, every sink made a detour of some 300 um to
that buffer and back, which put the balanced mean 55 ps later than in the earlier layout, beyond the
trunk flavours' reach. The routed repair chose five SLVT trunk buffers, and the fill then stopped, having no
SLVT fill cells. Three top runs, all at 909 ps, from the same placement:

.. list-table::
   :header-rows: 1

   * - Chain below the root
     - Balanced mean before routing, SS
     - Trunk chosen by the routed repair
     - Flat mean arrival at SS, FF (release 1.3: 497.8, 303.6 ps)
   * - where the tree builder put it, about 300 um out and back
     - 601.2 ps
     - 5 of 5 in SLVT, 559.1 ps against 533.1 ps published
     - not reached, fill stopped
   * - beside the root
     - 512.8 ps
     - 4 of 5 in RVT
     - 500.9, 292.0 ps (+3.1, -11.6 ps, failed at FF)
   * - two trunk steps back, about 190 um out and back
     - 563.4 ps
     - 4 of 5 in SLVT
     - 494.8, 307.3 ps (-3.0, +3.7 ps)

Without the wire the tree is relatively faster at FF, since the buffers' delay falls more between corners
than the wire's, and the trunk's flavours move the mean mostly at SS. The earlier layouts met both corners
with a detour of their own, 168 um in the last one, which the placement set. The chain now hangs two trunk
steps (``root_hang_stations``) back from the root in every placement, and the fill takes SLVT cells when the
trunk has that flavour.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran once from a clean clone of commit 41b0603 on an
empty build folder: synthesis, both layouts, the views and every check, in 80.1 minutes, and all 28 steps
passed. Register file paths, power and drop are estimates on the typical-only view. Excerpt::

    SIGNOFF PASS hailstone_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hailstone_bank_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hailstone_ct: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS hailstone_ct_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    hailstone_bank       setup +160.0 ps   hold +9.2 ps    power 29.78 mW   placed 25,082   IR 0.75%
    hailstone_bank_1100  setup  +76.5 ps   hold +9.2 ps    power 31.79 mW                   IR 0.79%
    hailstone_ct         setup +134.5 ps   hold +10.4 ps   power 125.36 mW  placed 20,708   IR 0.80%
    hailstone_ct_1100    setup  +43.5 ps   hold +10.4 ps   power 133.97 mW                  IR 0.86%

    worst flat setup slack over every endpoint: +134.5 ps (+43.5 ps at 909 ps)
    worst flat hold slack over every endpoint: +10.4 ps at u_reg_front.request_data[4]$_DFFE_PP_/D
    insertion delay at slow: 506.2 ps, skew at slow: 96.9 ps, limit 100 ps
    PASS mean arrival at slow: 494.8 ps against 497.8 ps ..., moved -3.0 ps, limit 5.0 ps
    PASS mean arrival at fast: 307.3 ps against 303.6 ps ..., moved +3.7 ps, limit 5.0 ps
    PASS VSS: top 0.86% + bank 0.75% = 1.62% (at most 3.0%)       1.1 GHz
    PASS hold buffers at the top: 152, at most 600
    top: 4 SLVT cells of 20708
    fixed path flush_in_buf min fast 909 ps end flush_q$_DFF_P_/D slack 9.9
    28 passed, 0 failed

In sign-off's simulator the interleaved run gave 1.0000 with no overflow in all four configurations. Of the
cases outside the condition, four banks with eight instructions at HOLD 60 gave 0.9950 with two overflows,
and the others 1.0000. The pins and outlines of both levels are unchanged (``make pins-same``, ``make
bank-pins-same``), and the spares are where they were. The bank's hold at FF, +9.2 ps, and the written
constraints' hold at the top, +9.5 ps, are under the repair margin of 10 ps but at least 0. Top setup at
909 ps fell from +52.4 to +43.5 ps. ``make views`` and ``make check-package`` were not run on this build.
CI (``HOME= bash .ci/run``) on a clean clone of commit 41b0603 passed 8 of 8 steps in 18.1 minutes, run
beside the sign-off.
