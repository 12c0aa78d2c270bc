Release 1.2
===========

Release 1.2 is commit 502fcb8 ("Records of release 1.2"). It was built and judged from a clean clone of that
commit on 2026-12-21, from 15:52:08 to 17:02:41 UTC, with nothing in ``build/`` at the start::

    make signoff SIGNOFF_FLAGS=--release      62 min 57 s
    make views                                 3 min 47 s
    make check-package                         3 min 49 s

A clean clone's CI (``.ci/run``, with no home folder) passed 7 of 7 steps in 13.7 minutes on commit ee41ebd,
whose flow and configuration are those of 502fcb8, while two sign-off runs shared the machine.

What changed from release 1.1
-----------------------------

No RTL and no bank. Release 1.1's fold patches are part of the sources, and the top is laid out again from
them (specification, Release 1.2). T0's beat fields and T1's data registers are clocked ahead of the balanced
registers from taps of the tree, the crosstalk cures run at every stage, hold is repaired once on global
routes and keeps nothing in hand at ends that meet the margin, the placer keeps none of its own buffers, the
clock tree is built from buffers of at most x12f, power is recovered on paths with more than 45 ps of setup
slack, and a last stage repairs the routed top on its extracted wires (records Diagnosis of the top's intake
hold, T0's paths and the crosstalk cures, and Attempts of release 1.2).

Verdicts
--------

::

    signoff-bank: PASS
    signoff-top: PASS
    floorplan: PASS
    clock: PASS
    reset: PASS
    scan: PASS
    flat-timing: PASS
    flat-ir: PASS
    cells: PASS
    cell-origins: PASS
    register-file-corners: PASS
    worst-paths: PASS
    banks-same: PASS
    pins-same: PASS
    release-targets: PASS
    fold-check: PASS
    16 passed, 0 failed

The sign-off command's last lines::

    SIGNOFF PASS hailstone_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hailstone_ct: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The record checks passed (40 of 40 figures in the bank, 46 of 46 at the top), the top's seven goals passed
and its five faults (the credit mutant and the four fold mutants) each failed the bench. The lock check has
nothing to compare in a clone outside the project's home, and says so; in the project's own checkout it
passes. ``signoff/pending`` is empty. The project's own checks::

    PASS hold buffers at the top: 126, at most 600
    PASS top placed cells, taps and end caps aside: 20335, at most 20500
    PASS flat setup at the slow corner, ps: +47.4, at least 34.4
    PASS flat hold at the fast corner, ps: +8.5, at least 0.0
    PASS VDD: top 0.61% + bank 0.75% = 1.36% (at most 3.0%)
    PASS VSS: top 0.70% + bank 0.71% = 1.41% (at most 3.0%)
    PASS pins: outline and 531 pins equal release 1.1's, in the same order
    PASS banks: 8 files equal release 1.0's

The final DEF and netlist of the top are byte-identical to those judged during the work (runs a23), and
the bank's hand-off files equal release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO's top)
     - Release 1.2
     - Target
   * - Top placed cells, taps and end caps aside
     - 21,655
     - 20,335
     - at most 20,500
   * - Hold buffers at the top
     - about 2,150
     - 126
     - at most 600
   * - Setup at SS, top sign-off
     - +39.4 ps
     - +55.0 ps
     - at least +44.7 ps
   * - Setup at SS, flat over every endpoint
     - +22.1 ps
     - +47.4 ps
     - at least +34.4 ps
   * - Hold at FF, top sign-off and flat
     - +12.4, +11.5 ps
     - +6.7, +8.5 ps
     - at least 0, repair margin 10 ps
   * - Power at TT on the workload
     - 125.0 mW
     - 124.9 mW
     - at most 125.0 mW
   * - IR drop, top and flat (worst rail)
     - 0.70%, 1.41%
     - 0.70%, 1.41%
     - 1% at the top, 3% flat
   * - Skew across both levels and insertion delay at SS, flat
     - 25.4 ps, 463.0 ps
     - 92.2 ps, 484.4 ps
     - at most 100 ps, 595 ps
   * - Top outline, pins and pin order
     - release 1.0's
     - release 1.1's
     - unchanged
   * - Banks
     - release 1.0's
     - release 1.0's
     - byte-identical

Release 1.1's power counts each bank at 29.63 mW from runs on release 1.0's bench. On release 1.1's bench,
which release 1.2 runs, the bank reads 29.70 mW, so release 1.2's 124.9 mW holds 0.28 mW more for the banks.
Every slack, power and IR figure rests on the register files' typical-only views and is an estimate.

The package
-----------

``make views`` wrote the hand-off package of release 1.2's top in ``build/handoff``, and ``make
check-package`` timed it from the package alone in both modes and at both corners, every worst slack within
3.0 ps of the flat timing record::

    PASS package check: func, shift at slow and fast within 3.0 ps of the flat timing record

The manifest names commit 502fcb8 and one changed file in the clone's work tree, ``doc/pin_plan.rst``, which
``make views`` writes from the final layouts. It differs from 502fcb8's only in the names of the top's nets at
the banks' scan pins, and it is the file of commit f31809c.

Not checked
-----------

Crosstalk is not analysed: the cures are the layout tool's own. The ECO flow in ``eco/`` was not run; it last
ran for release 1.1.
