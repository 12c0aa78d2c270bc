Release 1.3
===========

Release 1.3 is commit f64b45b ("Worst paths: an input port that nothing reads ..."). It was built and judged
from a clean clone of that commit on 2026-12-21, from 21:43:24 to 22:37 UTC, with nothing in ``build/`` at
the start::

    make signoff SIGNOFF_FLAGS=--release      46 min 25 s
    make views                                 0 min 16 s (its flat timing was already built)
    make check-package                         4 min 37 s

A clean clone's CI (``.ci/run``, with no home folder) passed 8 of 8 steps in 8.2 minutes on commit d76ba3f,
which adds only documents and records to f64b45b. An earlier CI run on commit 4aceb19 had passed 8 of 8 in
9.8 minutes.

What changed from release 1.2
-----------------------------

Spare islands at both levels, placed by a stage of each level's placement and checked by ``make
check-spares`` (Spare cells at both levels); four spare inputs and four spare outputs on the bank's east
edge, checked against release 1.0's bank by ``make bank-pins-same``; a metal-only stage in the ECO flow with
one trial at each level (Metal-only trials of release 1.3); plain hand-off constraints, and the top's last
repair on sign-off's extraction (Comparison of the flow's timing and sign-off's on the early group's paths);
the bank's SRAM clock buffers fed one level higher in its tree (Clock tree of the bank). The top changes no
function and no pin.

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
    bank-pins-same: PASS
    bank-digests: PASS
    pins-same: PASS
    release-targets: PASS
    fold-check: PASS
    spares: PASS
    sdc-plain: PASS
    trials: PASS
    20 passed, 0 failed

The sign-off command's last lines::

    SIGNOFF PASS hailstone_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hailstone_ct: 31 passed; not applicable: frozen, antenna, rebuilt

This clone stood beside the project's locked files, so the lock check passed at both levels (in release
1.2's clone it had nothing to compare). The record checks passed (40 of 40 figures in the bank, 47 of 47 at
the top), the top's seven goals passed, and its five faults each failed the bench. ``signoff/pending`` is
empty. The goals and the project's own targets::

    goal placed_cells_without_spares 20486 (at most 20500)
    goal setup_slack_ns 0.054488 (at least 0.05)          top; the bank's 0.073903
    goal hold_slack_ns 0.009915 (at least 0)
    goal power_mw 125.42 (at most 125.5)
    PASS hold buffers at the top: 175, at most 600
    PASS top placed cells, spares, taps and end caps aside: 20486, at most 20500
    PASS flat setup at the slow corner, ps: +54.5, at least 44.7
    PASS flat hold at the fast corner, ps: +9.6, at least 0.0
    PASS VDD: top 0.61% + bank 0.75% = 1.36% (at most 3.0%)
    PASS VSS: top 0.70% + bank 0.71% = 1.41% (at most 3.0%)

The bank's and the top's spares, the clocks, the trials and the package::

    PASS count: 240 spares in 16 islands, 0.96% of 24973 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    PASS count: 225 spares in 15 islands, 1.10% of 20486 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    skew at slow: 35.0 ps, from 185.7 ps at u_pipeline.u_sram_a.u_macro/rclk to 220.6 ps at u_pipeline.u_victims.valid[5]$_DFFE_PP_/CLK, limit 40 ps
    skew at slow: 81.3 ps, from 425.1 ps at u_intake.head_addr[73]$_DFF_P_/CLK to 506.4 ps at spine[0].u_drain_buffer.entries[3].value[27]$_DFF_P_/CLK, limit 100 ps
    bank: PASS  frozen       4 of 4 items passed      hailstone_bank_flush_spare_in/final.v: EQUIVALENT (exit 0)
    top:  PASS  frozen       4 of 4 items passed      hailstone_ct_hold_reset/final.v: EQUIVALENT (exit 0)
    PASS hailstone_ct_spares.txt: 225 spares, as in hailstone_ct.v
    PASS hailstone_bank_spares.txt: 240 spares, as in hailstone_bank.v
    PASS package check: func, shift at slow and fast within 3.0 ps of the flat timing record; the top alone the same with the corners together

``make bank-digests-record`` then wrote the bank's digests as ``tests/cases/release_1_3_bank.sha256``. ``make
views`` regenerated ``doc/pin_plan.rst``, whose only change from the committed text was the names of the
top's nets at ``u_bank0``'s scan inputs; the manifest lists it as modified, and the regenerated text is
committed after f64b45b.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS: bank, top sign-off, flat
     - +71.6, +55.0, +47.4 ps
     - +73.9, +54.5, +54.5 ps
   * - Hold at FF: bank, top sign-off, flat
     - +11.2, +6.7, +8.5 ps
     - +12.1, +9.9, +9.6 ps
   * - Flat skew and insertion at SS
     - 92.2, 484.4 ps
     - 81.3, 506.4 ps
   * - Power at TT on the workload
     - 124.9 mW
     - 125.42 mW (top's own cells 6.30, banks 4 x 29.78; spares' own cells 0.095)
   * - Top placed cells, spares, taps and end caps aside; hold buffers
     - 20,335; 126
     - 20,486; 175
   * - Spares, bank and top
     - none
     - 240 and 225
   * - Static IR drop, top, bank and flat (worst rail)
     - 0.70%, 0.75%, 1.41%
     - 0.70%, 0.75%, 1.41%

Every slack, power and IR figure rests on the register files' typical-only views, so all are estimates.

What went wrong on the way
--------------------------

A first release run, on commit 36804df, failed two of its 20 steps. ``make check-clock`` read the bank's skew
at the slow corner at 41.7 ps, over the bank's share of 40 ps, because its SRAMs had become the latest sinks
(Clock tree of the bank). ``make worst-paths`` stopped on an input port without a load, which the top's
extraction by the sign-off command's extractor, now the flow's, leaves unannotated. Both were mended before
this run. Its 18 other steps, both sign-offs among them, had passed.

Not run
-------

DRC and LVS of the trial layouts, and flat timing with the bank trial's netlist, were not run; the trials
are not releases. The margin strips at the top are outside the islands' reach by design, and are listed
apart by the check.
