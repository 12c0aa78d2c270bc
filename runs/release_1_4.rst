Release 1.4
===========

Release 1.4 adds a 1.1 GHz grade, a period of exactly 909 ps, to the 1.0 GHz grade. One layout of each
level is built at 909 ps and signed off at both. It is commit cb3cc1a ("Sign-off record of release 1.4's
layouts at both grades"). It was built and judged from a clean clone of that commit on 2026-12-22, from
05:34:05 to 07:17:23 UTC, with nothing in ``build/`` at the start::

    make signoff SIGNOFF_FLAGS=--release      88 min 40 s
    make views                                 0 min 19 s (its flat timing was already built)
    make check-package                        11 min 43 s

A clean clone's CI (``.ci/run``, with no home folder) passed 8 of 8 steps in 16.6 minutes on commit cb3cc1a,
beside the release run's first steps.

What changed from release 1.3
-----------------------------

The core clock's period is a variable of the constraints, and each level has a configuration for each grade
whose top reads the bank report of its own grade. The layouts are synthesized and repaired at 909 ps. The
trees of both levels trim gated branches that arrive late after the ungated registers' mean, and the top's
routed repair chooses the trunk buffers' threshold flavour to hold the balanced registers' mean arrival at
release 1.3's figures. The top's repair after the tree sizes and rebuilds logic but adds no buffers
(below). ``make signoff`` judges both grades, and the hand-off package carries both grades' constraints and
flat timing records. No RTL, pin, outline or function changed, and the testbench is release 1.1's.

Verdicts
--------

::

    signoff-bank: PASS
    signoff-top: PASS
    signoff-bank-1100: PASS
    signoff-top-1100: PASS
    floorplan: PASS
    clock: PASS
    reset: PASS
    scan: PASS
    flat-timing: PASS
    flat-timing-1100: PASS
    flat-ir: PASS
    flat-ir-1100: PASS
    mean-arrival: PASS
    mean-arrival-1100: PASS
    cells: PASS
    cell-origins: PASS
    register-file-corners: PASS
    register-file-corners-1100: PASS
    worst-paths: PASS
    bank-pins-same: PASS
    bank-digests: PASS
    pins-same: PASS
    release-targets: PASS
    release-targets-1100: PASS
    fold-check: PASS
    spares: PASS
    sdc-plain: PASS
    trials: PASS
    28 passed, 0 failed

The sign-off command's last lines::

    SIGNOFF PASS hailstone_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hailstone_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hailstone_ct: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS hailstone_ct_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in all four runs, and so did the record checks (41 of 41 figures in each bank run, 47
of 47 in each top run). The 1.0 GHz top's five faults each failed the bench. ``signoff/pending`` is empty.
The goals and the project's own targets::

    goal placed_cells_without_spares 25063 (at most 25722)       bank, both grades
    goal setup_slack_ns 0.13377 (at least 0.05)                  bank at 1.0 GHz; 0.042771 at 1.1 GHz
    goal placed_cells_without_spares 21083 (at most 21100)       top, both grades
    goal setup_slack_ns 0.13525 (at least 0.05)                  top at 1.0 GHz; 0.050077 at 1.1 GHz
    goal hold_slack_ns 0.010205 (at least 0)                     top, both grades
    goal power_mw 125.03 (at most 127.9)                         top at 1.0 GHz
    goal power_mw 133.59 (at most 137)                           top at 1.1 GHz
    PASS hold buffers at the top: 129, at most 600
    PASS flat setup at the slow corner, ps: 125.30, at least 44.7       1.0 GHz
    PASS flat setup at the slow corner, ps: 34.30, at least 0.0         1.1 GHz
    PASS flat hold at the fast corner, ps: 10.20, at least 0.0
    PASS SLVT share of the bank's cells, %: 0.00, at most 35.0
    PASS SLVT share of the top's cells, %: 0.00, at most 35.0
    PASS VDD: top 0.61% + bank 0.75% = 1.36% (at most 3.0%)       1.0 GHz
    PASS VSS: top 0.68% + bank 0.71% = 1.38% (at most 3.0%)
    PASS VDD: top 0.65% + bank 0.79% = 1.44% (at most 3.0%)       1.1 GHz
    PASS VSS: top 0.73% + bank 0.75% = 1.48% (at most 3.0%)

The clocks, the mean arrival, the spares, the trials and the package::

    skew at slow: 35.0 ps, from 179.9 ps at u_pipeline.u_sram_c.u_macro/rclk to 215.0 ps at u_input_queue.g_entry[0].data[29]$_DFF_P_/CLK, limit 40 ps
    skew at slow: 91.6 ps, from 422.4 ps at u_intake.head_addr[194]$_DFF_P_/CLK to 514.0 ps at spine[1].u_drain_buffer.entries[4].value[24]$_DFF_P_/CLK, limit 100 ps
    insertion delay at slow: 514.0 ps at spine[1].u_drain_buffer.entries[4].value[24]$_DFF_P_/CLK, 43611 sinks, limit 595 ps
    PASS mean arrival at slow: 500.2 ps against 497.8 ps over 4179 registers in release_1_3_mean_arrival.txt, moved +2.4 ps, limit 5.0 ps
    PASS mean arrival at fast: 308.2 ps against 303.6 ps over 4179 registers in release_1_3_mean_arrival.txt, moved +4.6 ps, limit 5.0 ps
    PASS count: 240 spares in 16 islands, 0.96% of 25063 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    PASS count: 225 spares in 15 islands, 1.07% of 21083 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    bank: PASS  frozen  4 of 4 items passed   hailstone_bank_flush_spare_in/final.v: EQUIVALENT (exit 0)
    top:  PASS  frozen  4 of 4 items passed   hailstone_ct_hold_reset/final.v: EQUIVALENT (exit 0)
    fixed path flush_or max slow 909 ps end flush_q$_DFF_P_/D slack 157.8
    fixed path hold_5_set max slow 909 ps end u_reg_block.hold[5]$_DFFE_PP_/D slack 99.1
    PASS package check: grades 1000 and 1100, func, shift at slow and fast, each within 3.0 ps of its own flat timing record; the top alone the same with the corners together
    reserve hailstone_bank: 20005 of 20090 timed end points have more than 67 ps of setup slack (99.6%)
    reserve hailstone_ct: 11083 of 11099 timed end points have more than 67 ps of setup slack (99.9%)
    reserve flat: 89759 of 90111 timed end points have more than 67 ps of setup slack (99.6%)

The mean arrival is measured flat by ``make mean-arrival`` over the balanced registers against release
1.3's own layouts by the same script (497.8 and 303.6 ps); the integration notes' published figures, 497.6
and 295.3 ps, come from the hand-off constraints' resolution, which takes the early arrival at FF. Both
grades read the same layout, so the two runs give the same figures.

The reserve lines are ``make reserve``, run on the release build after ``make check-package``: a metal-only
fix at 1.1 GHz can touch only end points with more slack than one spare gate and its wire, 51 to 67 ps at SS
in the trials, and these counts take the upper figure.

``make views`` regenerated ``doc/pin_plan.rst``, whose only change from the committed text was the names of
the top's nets at ``u_bank0``'s scan and spare inputs. The regenerated text is committed after cb3cc1a, with the pictures of the released layouts (``make
top-final-picture bank-final-picture`` in the release clone).
``make bank-digests-record`` then wrote the bank's digests as ``tests/cases/release_1_4_bank.sha256``.

The release run repeated
------------------------

The release run was repeated on a replacement machine of the same kind, from a clean clone of commit 7324470
(release 1.4's layouts and flow unchanged since cb3cc1a; the commits between touch documents only), on
2026-12-22 from 11:24 to 12:53 UTC, with nothing in ``build/`` at the start::

    make signoff SIGNOFF_FLAGS=--release      79 min (28 passed, 0 failed)
    make views                                 passed
    make check-package                         passed, about 9 min

All four sign-offs gave SIGNOFF PASS (bank 29 checks, bank at 1.1 GHz 29, top 31, top at 1.1 GHz 30), and
the release comparison with the sign-off record passed, so the figures above stand as recorded. The bank's
GDS, DEF, netlist, SPEF, LEF and three Liberty views have the same SHA-256 digests as
``tests/cases/release_1_4_bank.sha256``, and both trials' ``timing.txt`` give the same fixed-path, spare-delay
and start-path figures as the runs table's trial rows. A clean clone's CI (``.ci/run``, no home folder)
passed 8 of 8 steps on the same commit, beside the release run's first steps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 1.0 GHz
     - Release 1.3 at 909 ps
     - Release 1.4 at 1.0 GHz
     - Release 1.4 at 1.1 GHz
   * - Setup at SS: bank, top sign-off, flat
     - +73.9, +54.5, +54.5 ps
     - -17.1, -36.5, -36.5 ps
     - +133.8, +135.3, +125.3 ps
     - +42.8, +50.1, +34.3 ps
   * - Hold at FF: bank, top sign-off, flat
     - +12.1, +9.9, +9.6 ps
     - not judged
     - +8.0, +10.2, +10.2 ps
     - +8.0, +10.2, +10.2 ps
   * - Register file paths at the kit's slow ratios, worst setup
     - about +54 ps
     - -28.7 ps
     - +134.0 ps
     - +43.0 ps
   * - Power at TT on the workload
     - 125.42 mW
     - 134.03 mW
     - 125.03 mW (banks 4 x 29.67)
     - 133.59 mW (banks 4 x 31.66)
   * - Flat skew and insertion at SS
     - 81.3, 506.4 ps
     - 
     - 91.6, 514.0 ps
     - the same layout
   * - Top placed cells, spares, taps and end caps aside; hold buffers
     - 20,486; 175
     - 
     - 21,083; 129
     - the same layout
   * - Bank placed cells, spares, taps and end caps aside
     - 24,973
     - 
     - 25,063
     - the same layout
   * - Static IR drop, flat, worst rail
     - 1.41%
     - 
     - 1.38%
     - 1.48%

Every slack through a register file, and every power and drop figure, rests on the register files'
typical-only views, so those are estimates. The release 1.3 figures at 909 ps are from the record Release
1.3's layouts at 1.1 GHz.

The top's power at each grade is its own cells plus the four banks of its own grade's run (finding G2):
125.03 = 6.35 + 4 x 29.67 mW at 1.0 GHz and 133.59 = 6.94 + 4 x 31.66 mW at 1.1 GHz, each within 0.01 mW.

The top's placed cells
----------------------

The first build of release 1.4's layouts (commit a87ca5a), with the repair after the tree as in release 1.3,
placed 21,157 cells at the top, 57 over the grade's target, and only that goal failed in both top runs.
Against release 1.3's 20,486, synthesis at 909 ps gave about 360 more cells, and setup repair right after
the tree added 395 buffers for 16 ends that were still short once sizing was done. The flow's estimate on placement read +0.6 ps there
and +33.4 ps on the global routes that follow, so those buffers chased misses that the later stages did not
see. Two changes were tried, each on the full top flow from the floorplan:

.. list-table::
   :header-rows: 1

   * - Change
     - Buffers added after the tree
     - Routed setup by the flow's estimate at 909 ps
     - Top placed cells
   * - none (first build)
     - 395
     - +47.3 ps
     - 21,157
   * - setup repair may take SLVT
     - 435
     - +26.7 ps
     - not finished (no SLVT filler cells in the list)
   * - setup repair after the tree adds no buffers
     - 146 (sizing and logic rebuilt)
     - +50.8 ps
     - 21,083

The third is the release. The crosstalk cures at global route then added 3,712 buffers against 3,575, and
timing repair there 131 against 116, so most but not all of the saving stayed.

Not run
-------

DRC and LVS of the trial layouts, and flat timing with the bank trial's netlist, were not run; the trials
are not releases. No SLVT cell is used at either level, so the Vt policy's 35% bound is met without being
tried.
