Release 1.1
===========

Release 1.1 is commit 358474e ("README for release 1.1"). It was built and judged from a clean clone of that
commit on 2026-12-21, from 08:29:31 to 10:03:45 UTC, with nothing in ``build/`` at the start::

    make signoff SIGNOFF_FLAGS=--release      87 min 23 s
    make views                                 3 min 22 s
    make check-package                         3 min 29 s

A clean clone's CI (``.ci/run``) ran beside it for its first 17 minutes and passed 8 of 8 steps in 17.2
minutes, on commit 358474e.

What changed from release 1.0
-----------------------------

The bucket and signature folds of the top's merge stage, so that for one warp and tag a bank's lines reach
all 64 of its buckets and, within a bucket, all 256 signatures (specification, Release 1.1). The change is
an ECO on release 1.0's routed top, and the banks are release 1.0's. The ECO's repair ran with the layout
tool's crosstalk cures on, and its sweep removed the seven inverters that drove nothing in release 1.0. The
bench gained the divergent run, the exact credit case and, in the ECO's patch, the fold tests.

Verdicts
--------

``make signoff`` synthesized the bank, release 1.0's top and the patched top, laid out the bank and release
1.0's top to GDS, ran the ECO on release 1.0's routed top, ran the sign-off command with the release bars on
each level, and then the project's own scripts on both tops::

    signoff-bank: PASS
    signoff-top: PASS
    signoff-eco: PASS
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
    eco-flat-timing: PASS
    eco-flat-ir: PASS
    eco-scan: PASS
    eco-reset: PASS
    eco-depth: PASS
    eco-banks: PASS
    eco-folds: PASS
    20 passed, 0 failed

The sign-off command's last lines::

    SIGNOFF PASS hailstone_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hailstone_ct: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS hailstone_ct_eco: 31 passed; not applicable: lock, antenna, rebuilt

The record checks passed (40 of 40 figures in the bank, 44 of 44 at release 1.0's top and 46 of 46 at the
ECO's top within 2% of ``runs/signoff.csv``). The ECO's goals passed: 64 buckets reached in every bank, and
2,753 cells added, 212 removed, 749 resized, 1,621 moved and 7,519 nets rerouted against release 1.0's
routed top, whose pins, pin order, outline and clock tree the frozen check found unchanged. Its five faults
(the credit mutant and four mutants of the folds) each failed the bench, and the credit mutant also failed
release 1.0's top's bench. The lock check has nothing to compare in a clone outside the project's home, and
says so; in the project's own checkout it passes. ``signoff/pending`` is empty, which the release bars
require.

The final DEFs and netlists of the bank, of release 1.0's top and of the ECO's top are byte-identical to
those judged during the work, and every sign-off figure equals theirs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Release 1.0's top
     - Release 1.1's top (ECO)
   * - Setup at SS
     - +71.6 ps
     - +44.7 ps
     - +39.4 ps
   * - Hold at FF
     - +11.2 ps
     - +11.4 ps
     - +12.4 ps
   * - Cell area
     - 5,362.0 um2
     - 3,321.6 um2
     - 3,513.8 um2
   * - Placed cells, taps aside
     - 24,845
     - 19,114
     - 21,655
   * - Power at TT on the workload
     - 29.6 mW
     - 124.7 mW
     - 125.0 mW
   * - Flat setup and hold at FF, over every endpoint
     - not a figure of the bank alone
     - +34.4 ps, +11.5 ps
     - +22.1 ps, +11.5 ps
   * - Flat IR drop, worst rail (VSS)
     - not a figure of the bank alone
     - 1.41%
     - 1.41%

``make eco-banks-same`` found the bank's GDS (without its write times), DEF, netlist, extraction, LEF and
three Liberty views equal to release 1.0's digests, and ``make eco-depth`` the folds' logic depth at 5 cells
in both netlists. The fold check of the merge stage passed with 64 of 64 buckets and 256 of 256 signatures in
every bank.

``make views`` wrote the hand-off package with the ECO's top (27 files, 191 MB), its manifest naming commit
358474e. ``make check-package`` timed the package alone and passed in both modes at both corners, within 3.0
ps of the flat timing record in the package.

What is open
------------

Nothing is in ``signoff/pending``. The known weaknesses are in the README. Every timing, power and IR figure
rests on the register files' typical-only views, so all of them are estimates.
