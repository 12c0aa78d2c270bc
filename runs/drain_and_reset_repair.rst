Repair of the drain wait and the resets
=======================================

Two faults of release 1.4's RTL were shown by concrete cases (design review, Faults found after release
1.4). In the bank, an insert whose signature matched a way held that way's drain without the cycle counting
towards the drain's wait, so a stream of such inserts kept an eligible line from the L1: W left 137 cycles
after its beat, against HOLD + 8 = 68. At the top, the reset synchronizers set on the fall of their pin, so
the core reset and the ``core_clk`` copy of the register reset could change just before a clock edge, where
they load flops that they do not reset, and tear a register write or read or race ``in_ready``.

Fix
---

The arbiter now counts a cycle in which the drain is held for the insert beside it as refused, like a
cycle lost to the read port, and after four refused cycles the drain goes into P1 and the insert waits in
P0. The way half of the hold is gone, since an insert that matches the drain's way needs the read port
anyway. The reset synchronizers are two plain flops, so both edges of each reset are taken on the clock. A
core reset now acts on the third ``core_clk`` edge after its pin falls, two edges later than before. Checks
that came with the fix:

- the testbench's reset timing moved with it, and its ``same_way`` run has the starved-drain case;
- the bank's assertion that an eligible drain with a credit is held at most four cycles, and the register
  block's assertion that both resets hold at a rising edge the value of the falling edge before it;
- ``make check-reset`` runs the RTL with the resets pulled at 65 phases during register traffic and fails on
  any reset change away from a rising edge of its clock (the old synchronizer gives 60 such changes);
- the pipeline model counts every refused cycle and checks the drain's wait (Protocol models).

Layout runs
-----------

The bank's netlist changed only in the arbiter, and its layout passed at the first run with the bank's
flow unchanged. The top took three runs, all at 909 ps, whose figures at SS and FF are these (flow figures
for the second run, sign-off's for the others):

.. list-table::
   :header-rows: 1

   * - Top run
     - Synthesized cells
     - Placed cells, spares aside (at most 21,100)
     - Flat mean arrival at SS, FF (release 1.3: 497.8, 303.6 ps)
     - Setup at 1.0 GHz, hold
   * - medium effort, trunk of three buffers
     - 15,971
     - 21,358 (goal failed)
     - not judged
     - +120.5 ps, +10.1 ps
   * - high effort, trunk of three buffers
     - 15,443
     - 20,503
     - 475.4, 286.1 ps (-22.4, -17.5 ps, failed)
     - +51.9 ps at 909 ps, +10.3 ps
   * - high effort, trunk of five buffers
     - 15,443
     - 20,747
     - 493.7, 303.2 ps (-4.1, -0.4 ps)
     - +128.9 ps, +10.2 ps

The first run's extra cells came from synthesis, not from the repair itself: the new flop of each
synchronizer changed the order in which synthesis meets the gates, and the L1 stage's oldest-stamp cone,
which meets timing with 47 ps to spare in both netlists, took 209 more cells. Synthesis gives such draws a
spread of about 2%, and the target left 17 cells. At high effort synthesis also builds at medium and keeps the
better, which gave 532 cells fewer.

The second run's tree arrived 31 ps earlier than the first's at SS with the trunk in LVT. The routed
repair's choice of trunk flavour reached only -14 to +27 ps with three buffers::

    trunk with 3 of 3 buffers in R: balanced mean 510.8 ps late at slow, 266.4 ps early at fast
    trunk: 3 of 3 buffers in R, ..., published 533.1 and 283.3 ps

A buffer every 50 um instead of 80 um gives the trunk five buffers. Each adds about 20 ps at SS, so the
flavours now span -20 to +41 ps about an LVT trunk that lands near the published figures::

    trunk: 0 of 5 buffers in SL, balanced mean 529.7 ps late at slow, 282.4 ps early at fast, published 533.1 and 283.3 ps

Sign-off of the repaired layouts
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on the third run's layouts passed 24 of 28 steps in 72 minutes, and
the four sign-offs failed only the testbench's checks, since the testbench then still had release 1.4's
reset timing. Every other check of the four passed. Figures at SS for setup and FF for hold (register file
paths, power and IR drop are estimates on the typical-only view)::

    hailstone_bank       setup +153.0 ps   hold +11.4 ps   power 29.76 mW   placed 25,309   IR 0.75%
    hailstone_bank_1100  setup  +62.0 ps   hold +11.4 ps   power 31.76 mW                   IR 0.79%
    hailstone_ct         setup +128.9 ps   hold +10.2 ps   power 125.29 mW  placed 20,747   IR 0.70%
    hailstone_ct_1100    setup  +52.4 ps   hold +10.2 ps   power 133.88 mW                  IR 0.76%

    flat setup +128.8 / +52.4 ps, flat hold +10.2 ps, 0 of 1,348 bank ports over budget
    insertion delay 507.3 ps, skew 91.6 ps at SS (62.7 ps at FF)
    PASS mean arrival at slow: 493.7 ps against 497.8 ps ..., moved -4.1 ps, limit 5.0 ps
    PASS mean arrival at fast: 303.2 ps against 303.6 ps ..., moved -0.4 ps, limit 5.0 ps
    PASS VSS: top 0.76% + bank 0.75% = 1.51% (at most 3.0%)       1.1 GHz
    PASS hold buffers at the top: 387, at most 600
    PASS top placed cells, spares, taps and end caps aside: 20747, at most 21100
    fixed path flush_or max slow 909 ps end flush_q$_DFF_P_/D slack 101.8
    fixed path flush_in_buf min fast 909 ps end flush_q$_DFF_P_/D slack -1.8
    fixed path hold_6_clear max slow 909 ps end u_reg_block.hold[6]$_DFFE_PP_/D slack 309.1

The bank's metal-only trial keeps setup but its fixed path misses hold at FF by 1.8 ps, where release 1.4's
bank gave +11.5 ps; ``make trials`` judges setup only, so this stands as a weakness in the README. ``make
reserve`` counts 25 flat end points with 67 ps or less at 909 ps, none under 40 ps (352 and 20 ps in
release 1.4). ``make views`` and ``make check-package`` passed on the same build.

Once the testbench had the new reset timing and the starved-drain case, its checks were run again on the
same build with ``--record --only bench,coverage,mutants,gatesim,faults,power,ir`` for each of the four
configurations. Every one of those checks passed in all four (bench 15 and 16 runs, gate runs 24 of 24,
mutants, coverage, and the top's five faults), and power came to 29.79 / 31.79 mW for the bank and 125.30 /
133.89 mW for the top.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` then ran once from a clean clone of commit 76c66d7, the
final sources, on an empty build folder: synthesis, both layouts, the views and every check, in 102.8
minutes. Excerpt::

    SIGNOFF PASS hailstone_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hailstone_bank_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hailstone_ct: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS hailstone_ct_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS mean arrival at slow: 493.7 ps against 497.8 ps ..., moved -4.1 ps, limit 5.0 ps
    PASS VSS: top 0.76% + bank 0.75% = 1.51% (at most 3.0%)       1.1 GHz
    fixed path flush_in_buf min fast 1000 ps end flush_q$_DFF_P_/D slack -1.8
    28 passed, 0 failed

The layouts came out as in the runs above: every slack, cell count, drop and arrival figure is the same,
and so are the bank's trial figures. Only the top's power moved, to 125.39 mW at 1.0 GHz and 134.00 mW at
1.1 GHz (0.1%), with the banks' 29.79 and 31.79 mW unchanged; ``runs/signoff.csv`` holds this run's record.
``make views`` and ``make check-package`` then passed on the same build, with the pin plan unchanged.
