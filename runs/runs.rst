Runs
====

Each row is one run of the layout flow or of sign-off that decided something, with its record. Setup is
the worst at the slow corner and hold the worst at the fast corner, both with 5% derates and the
constraints' uncertainties. The flow's figures are on its own estimates or extraction, the sign-off rows on
the sign-off command's extraction. Area is the cells and SRAMs of the bank as the flow reports them, fill
left out. Paths through the SRAMs rest on its typical-only view, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Record
   * - bank, first placement
     - placement, ideal clocks
     - +13.9 ps
     - 0
     - not timed
     - not routed
     - not routed
     - 5,339 um2
     - First placement of both levels
   * - bank, first route
     - global route
     - +39.1 ps
     - 0
     - +10.0 ps
     - 0
     - stopped: 598 SRAM pins without access
     - 5,746 um2
     - First route of the bank
   * - bank, first complete route, tree without a skew bound
     - final
     - +44.2 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 6,201 um2
     - Clock tree of the bank
   * - bank, tree bounded at 30 ps
     - final
     - +53.2 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 6,209 um2
     - Clock tree of the bank
   * - bank, new netlist, tree bounded at 30 ps
     - final
     - +55.9 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 6,218 um2
     - Clock tree of the bank
   * - bank, new netlist, tree bounded at 20 ps
     - final
     - +51.6 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 6,357 um2
     - Clock tree of the bank
   * - sign-off of the bank, second run (tree bounded at 30 ps)
     - sign-off
     - +69.9 ps
     - 0
     - +8.8 ps
     - 0
     - 0 router, 0 DRC
     - 5,479 um2 of standard cells
     - Sign-off of the bank
   * - sign-off of the bank, third run (tree bounded at 20 ps)
     - sign-off
     - +67.4 ps
     - 0
     - +7.1 ps
     - 0
     - 0 router, 0 DRC
     - 5,618 um2 of standard cells
     - Sign-off of the bank
   * - sign-off of the bank, fourth run (same layout, figures recorded)
     - sign-off, PASS
     - +67.4 ps
     - 0
     - +7.1 ps
     - 0
     - 0 router, 0 DRC
     - 5,618 um2 of standard cells
     - Sign-off of the bank
   * - bank, new netlist, tree without a bound (the flow now)
     - final; global route +48.4 ps, hold +10.0 ps
     - +64.8 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 6,251 um2
     - Clock tree of the bank
   * - sign-off of the bank, fifth run (the flow now, figures recorded)
     - sign-off, PASS
     - +75.5 ps
     - 0
     - +7.1 ps
     - 0
     - 0 router, 0 DRC
     - 5,512 um2 of standard cells
     - Sign-off of the bank
   * - top, trunk of seven buffers, tree on the root's net
     - clock tree
     - +18.7 ps
     - 0
     - +9.6 ps
     - not routed
     - not routed
     - 45,374 um2 with the banks
     - First route of the top
   * - top, banks off the M4 tracks
     - global route
     - +52.7 ps
     - 0
     - +10.4 ps
     - 0
     - stopped: 1,356 bank pins without access
     - 45,780 um2 with the banks
     - First route of the top
   * - top, pins against the supply straps
     - detailed route
     - +77.1 ps (global route)
     - 0
     - +12.1 ps (global route)
     - 0
     - 110 router violations
     - not recorded
     - First route of the top
   * - top, the flow now, on the bank's latest views
     - final
     - +40.5 ps
     - 0
     - +9.7 ps
     - 0
     - 0 router
     - 45,835 um2 with the banks
     - First route of the top
   * - sign-off of the top, second run
     - sign-off, without drc
     - +49.7 ps
     - 0
     - +9.5 ps
     - 0
     - 0 router, DRC not run
     - 3,716.8 um2 of the top's cells
     - Sign-off of the top
   * - sign-off of the top, third run (supply pins at the bumps)
     - sign-off, without drc
     - +49.7 ps
     - 0
     - +9.5 ps
     - 0
     - 0 router, DRC not run
     - 3,716.8 um2 of the top's cells
     - Sign-off of the top
   * - sign-off of the top, fourth run (denser grid)
     - sign-off, without drc
     - +59.0 ps
     - 0
     - +9.7 ps
     - 0
     - 0 router, DRC not run
     - 3,713.8 um2 of the top's cells
     - Sign-off of the top
   * - sign-off of the top, fifth run (recorded)
     - sign-off, FAIL on drc (M9 width)
     - +59.0 ps
     - 0
     - +9.7 ps
     - 0
     - 0 router, 12 DRC (M9.W.5)
     - 3,713.8 um2 of the top's cells
     - Sign-off of the top
   * - top, M9 groups, credit and status registers, scan tail
     - final
     - +51.2 ps
     - 0
     - +10.3 ps
     - 0
     - 0 router
     - 45,917 um2 with the banks
     - Sign-off of the top (sixth run)
   * - sign-off of the top, sixth run
     - sign-off, FAIL on electrical (scan_en slew)
     - +60.8 ps
     - 0
     - +10.2 ps
     - 0
     - 0 router, 0 DRC
     - 3,799.0 um2 of the top's cells
     - Sign-off of the top
   * - top, scan_en's tree repaired (the flow now)
     - final
     - +53.5 ps
     - 0
     - +11.4 ps
     - 0
     - 0 router
     - 45,894 um2 with the banks
     - Sign-off of the top (sixth run)
   * - sign-off of the bank, sixth run (the top's RTL changed; same layout)
     - sign-off, PASS
     - +75.5 ps
     - 0
     - +7.1 ps
     - 0
     - 0 router, 0 DRC
     - 5,512 um2 of standard cells
     - Sign-off of the bank
   * - sign-off of the top, seventh run (recorded)
     - sign-off, PASS
     - +63.0 ps
     - 0
     - +10.3 ps
     - 0
     - 0 router, 0 DRC
     - 3,776.2 um2 of the top's cells
     - Sign-off of the top
   * - sign-off of the bank, seventh run (stronger bench; same layout)
     - sign-off, PASS
     - +75.5 ps
     - 0
     - +7.1 ps
     - 0
     - 0 router, 0 DRC
     - 5,512 um2 of standard cells
     - Sign-off of the bank
   * - sign-off of the top, eighth run (stronger bench; same layout, recorded)
     - sign-off, PASS
     - +63.0 ps
     - 0
     - +10.3 ps
     - 0
     - 0 router, 0 DRC
     - 3,776.2 um2 of the top's cells
     - Sign-off of the top
   * - sign-off of the bank, eighth run (scan chains re-ordered after the tree)
     - sign-off, PASS
     - +73.1 ps
     - 0
     - +11.8 ps
     - 0
     - 0 router, 0 DRC
     - 5,372 um2 of standard cells
     - Scan chains ordered by clock group
   * - register file paths with the kit's corner ratios, eighth run's layout
     - own analysis
     - -23.5 ps (read data to flops)
     - 6 endpoints
     - +33.2 ps
     - 0
     - not run
     - same layout
     - Register file paths at the slow and fast corners
   * - sign-off of the bank, ninth run (register file derates in repair)
     - sign-off, PASS
     - +69.1 ps
     - 0
     - +11.5 ps
     - 0
     - 0 router, 0 DRC
     - 5,381 um2 of standard cells
     - Register file paths at the slow and fast corners
   * - flat timing, chains stepping up at their ends
     - own check, PASS
     - +43.2 ps
     - 0
     - +7.2 ps
     - 0
     - not run
     - both levels
     - Scan chains ordered by clock group
   * - sign-off of the bank, tenth run (segments split at the mean arrival, recorded)
     - sign-off, PASS
     - +71.6 ps
     - 0
     - +11.2 ps
     - 0
     - 0 router, 0 DRC
     - 5,362 um2 of standard cells
     - Scan chains ordered by clock group
   * - sign-off of the top, tenth run (chains re-ordered, crosstalk repair off, recorded)
     - sign-off, PASS
     - +44.7 ps
     - 0
     - +11.4 ps
     - 0
     - 0 router, 0 DRC
     - 3,321.6 um2 of the top's cells
     - Sign-off of the top
   * - flat timing of the final layouts
     - own check, PASS
     - +34.4 ps
     - 0
     - +11.5 ps
     - 0
     - not run
     - both levels
     - Flat timing of the assembly
   * - hand-off package, timed alone
     - own check, PASS
     - +34.4 ps
     - 0
     - +11.5 ps
     - 0
     - not run
     - both levels
     - Hand-off package
   * - release 1.0, clean checkout of commit 0e5aee3
     - sign-off of both levels, PASS with the release bars, and 12 of 12 steps
     - +71.6 ps bank, +44.7 ps top
     - 0
     - +11.2 ps bank, +11.4 ps top
     - 0
     - 0 router, 0 DRC
     - as the tenth runs
     - Release 1.0
   * - top, stitch's unloaded inverters removed (taken back)
     - final and flat timing
     - +35.0 ps flat
     - 0
     - +6.4 ps flat
     - 0
     - 0 router
     - 7 cells fewer
     - Scan chains ordered by clock group
   * - top of release 1.0 with the crosstalk cures back at routing alone (variant B), and three more
       variants
     - sign-off's slack check only
     - +63.3 ps (B), +62.3, +51.9 and +72.2 ps
     - 0
     - +11.2 ps (B)
     - 0
     - not run
     - 22,549 placed cells (B)
     - Setup slack of the top between the eighth and tenth runs
   * - ECO of release 1.1, first edit (cones on the intake head's nets, before repair)
     - routed, flow's extraction
     - -26.8 ps
     - not recorded
     - not recorded
     - 0
     - 0 router
     - 651 cells added, 212 removed
     - ECO of release 1.1 on the routed top
   * - ECO of release 1.1, tap buffers, repair with the crosstalk cures, clock tree locked
     - sign-off (frozen, equivalence, RTL, timing, electrical, placement, routing)
     - +39.4 ps
     - 0
     - +12.4 ps
     - 0
     - 0 router
     - 3,513.8 um2 of the top's cells
     - ECO of release 1.1 on the routed top
   * - sign-off of the bank, eleventh run (bench with the divergent run and the credit case; same layout,
       recorded)
     - sign-off, PASS
     - +71.6 ps
     - 0
     - +11.2 ps
     - 0
     - 0 router, 0 DRC
     - 5,362 um2 of standard cells
     - Divergent load, fold tests and the credit case
   * - sign-off of release 1.0's top, twelfth run (the same bench; same layout, recorded)
     - sign-off, PASS, credit mutant caught as a fault
     - +44.7 ps
     - 0
     - +11.4 ps
     - 0
     - 0 router, 0 DRC
     - 3,321.6 um2 of the top's cells
     - Divergent load, fold tests and the credit case
   * - sign-off of the ECO's top, first whole run
     - sign-off, FAIL: one fold mutant not caught, no record row yet
     - +39.4 ps
     - 0
     - +12.4 ps
     - 0
     - 0 router, 0 DRC
     - 3,513.8 um2 of the top's cells
     - ECO of release 1.1 on the routed top
   * - sign-off of the ECO's top, second whole run (alias keys from the folds' null space; recorded)
     - sign-off, PASS but for the record row, which this run wrote
     - +39.4 ps
     - 0
     - +12.4 ps
     - 0
     - 0 router, 0 DRC
     - 3,513.8 um2 of the top's cells
     - Divergent load, fold tests and the credit case
   * - release 1.1, clean checkout of commit 358474e
     - sign-off of the bank and both tops, PASS with the release bars, and 20 of 20 steps
     - +71.6 ps bank, +44.7 ps release 1.0's top, +39.4 ps ECO's top
     - 0
     - +11.2, +11.4 and +12.4 ps
     - 0
     - 0 router, 0 DRC
     - as the runs before
     - Release 1.1
   * - release 1.2, a0: release 1.1's top laid out again with the cures on at every stage
     - global route, flow estimates
     - +32.5 ps
     - 0
     - +10.0 ps
     - 0
     - not routed
     - 23,112 top cells
     - Diagnosis of the top's intake hold, T0's paths and the crosstalk cures
   * - release 1.2, a1 to a12: the early group, the placer's buffers, hold repair once
     - global route, flow estimates
     - +26.9 to +77.7 ps
     - 0
     - +10.0 to +12.7 ps
     - 0 at the end (51 after a6's incremental route)
     - not routed
     - 22,802 to 20,526 top cells
     - Attempts of release 1.2
   * - release 1.2, a13: offsets for flat skew, sign-off of the top
     - sign-off, FAIL on levels and record (the bank's run and its record not yet renewed)
     - +73.0 ps
     - 0
     - +4.5 ps
     - 0
     - 0 router, 0 DRC
     - 20,455 top cells; power 125.39 mW with the banks
     - Attempts of release 1.2
   * - release 1.2, a14 to a19: power recovery, a repair stage on the routed top, smaller clock buffers
     - sign-off slack and power checks
     - +38.2 to +83.5 ps
     - 0
     - -0.07 to +9.8 ps
     - 0
     - 0 router
     - 20,424 to 20,564 top cells; 124.98 to 125.39 mW
     - Attempts of release 1.2
   * - release 1.2, a23: x12f clock roots, recovery above 45 ps of setup
     - sign-off slack and power checks, flat timing
     - +55.0 ps, flat +47.4 ps
     - 0
     - +6.7 ps, flat +8.5 ps
     - 0
     - 0 router
     - 20,335 top cells; 124.89 mW
     - Attempts of release 1.2
   * - release 1.2, clean checkout of commit 502fcb8
     - sign-off of the bank and the top, PASS with the release bars, and 16 of 16 steps
     - +71.6 ps bank, +55.0 ps top, flat +47.4 ps
     - 0
     - +11.2 and +6.7 ps, flat +8.5 ps
     - 0
     - 0 router, 0 DRC
     - 20,335 top cells, 3,436.8 um2
     - Release 1.2
   * - top, hold repaired again on sign-off's extraction
     - final layout; sign-off's slack check only
     - +55.0 ps top, flat +55.0 ps
     - 0
     - +9.3 ps top, flat +8.8 ps
     - 0
     - 0 router; DRC not run
     - 20,442 top cells
     - Comparison of the flow's timing and sign-off's on the early group's paths
   * - release 1.3, spare islands at both levels
     - final layouts of both levels, logic sign-off of both, flat timing (skew FAIL, 101.4 ps)
     - +53.0 ps bank, +49.0 ps top (flow), flat +49.2 ps
     - 0
     - +9.4 and +10.1 ps (flow), flat +9.5 ps
     - 0
     - 0 router
     - 20,404 top cells and 225 spares; 24,942 bank cells and 240 spares
     - Spare cells at both levels
   * - bank, metal-only trial (``spare_in[1]`` ORed into ``flush_q``)
     - frozen check PASS, equivalence to the patched RTL, fixed path timed
     - fixed path +193.8 ps (start +258.4), level not timed
     - not timed
     - fixed path +4.5 ps (start +28.4)
     - not reported
     - 0 router
     - unchanged, 2 spares used
     - Metal-only trials of release 1.3
   * - top, metal-only trial (HOLD resets to 0x20)
     - frozen check PASS, equivalence to the patched RTL, fixed paths timed
     - fixed paths +290.0 and +323.2 ps (start +385.6, +383.9), level not timed
     - not timed
     - fixed paths +59.1 and +82.4 ps (start +59.7, +62.7)
     - not reported
     - 0 router
     - unchanged, 2 spares used
     - Metal-only trials of release 1.3
   * - bank, twelfth sign-off (spares and spare pins, recorded)
     - sign-off PASS; the own skew check then read 41.7 ps against 40
     - +58.8 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 5,403.5 um2, 24,909 cells and 240 spares
     - Sign-off of the bank
   * - release 1.3's first release run (commit 36804df)
     - both sign-offs PASS, 18 of 20 steps; clock (bank skew) and worst paths failed
     - bank +58.8 ps, top +59.2 ps, flat +49.6 ps
     - 0
     - bank +11.4 ps, top +10.8 ps, flat +10.1 ps
     - 0
     - 0
     - 20,484 top cells and 225 spares
     - Release 1.3
   * - release 1.3, release run (commit f64b45b)
     - both sign-offs PASS with the release bars, 20 of 20 steps, package checked
     - bank +73.9 ps, top +54.5 ps, flat +54.5 ps
     - 0
     - bank +12.1 ps, top +9.9 ps, flat +9.6 ps
     - 0
     - 0
     - 5,423.9 um2 bank; 20,486 top cells and 225 spares; 24,973 bank cells and 240 spares
     - Release 1.3
   * - release 1.3's bank judged at 909 ps (1.1 GHz configuration, release 1.3's layout, commit aa5ca09)
     - sign-off FAIL: slack, and record (no recorded row for the grade)
     - -17.1 ps, 49 of 19,960 end points
     - -347.0 ps
     - +12.1 ps
     - as release 1.3
     - 0 router (release 1.3), DRC PASS
     - 5,423.9 um2, 24,973 cells and 240 spares
     - Release 1.3's layouts at 1.1 GHz
   * - release 1.3's top judged at 909 ps (1.1 GHz configuration, commit aa5ca09)
     - sign-off FAIL: slack (bank views' minimum period 936.2 ps as well), record; power, drop, levels and goals
       read before the bank's report existed
     - -36.5 ps, 18 of 10,966 end points
     - -422.2 ps
     - +9.9 ps
     - as release 1.3
     - 0 router (release 1.3), DRC PASS
     - 20,486 top cells and 225 spares
     - Release 1.3's layouts at 1.1 GHz
   * - release 1.3's top at 909 ps, power, drop and levels alone (commit aa5ca09)
     - power PASS, 134.03 mW (estimate); drop PASS, 0.76% (estimate); levels FAIL on the bank's report
     - not timed
     - not timed
     - not timed
     - as release 1.3
     - not run
     - as above
     - Release 1.3's layouts at 1.1 GHz
   * - flat timing of release 1.3's layouts at 909 ps (commit aa5ca09)
     - own check FAIL: setup; every bank port within its 1.1 GHz budget
     - -36.5 ps
     - -4,365.3 ps over 310 end points (miss sort, flow extractions)
     - +9.6 ps
     - as release 1.3
     - not run
     - both levels
     - Release 1.3's layouts at 1.1 GHz
   * - register file corners of release 1.3's bank at 909 ps (commit aa5ca09)
     - own check FAIL: four classes at the kit's slow ratios (estimates)
     - -28.7 ps
     - 119 end points fail
     - fast corner PASS
     - as release 1.3
     - not run
     - bank
     - Release 1.3's layouts at 1.1 GHz
   * - miss sort of release 1.3's layouts at 909 ps (commits bbce86d and f9a47d0)
     - own check PASS: every miss sorted; bank 49 (sign-off's extraction), top 18, flat 310
     - -17.1 ps bank, -36.5 ps top and flat
     - -347.0, -422.2 and -4,365.3 ps
     - not timed
     - as release 1.3
     - not run
     - both levels
     - Release 1.3's layouts at 1.1 GHz
   * - release 1.4, gated leaves and the top's mean clock arrival (commit 1eeaabb)
     - final layouts of both levels at 909 ps; sign-off slack only at the top
     - bank +48.0 ps, top +49.3 ps, flat +48.0 ps (sign-off top +51.9 ps)
     - 0
     - bank +7.3 ps, top +10.6 ps, flat +7.1 ps
     - 0
     - 0
     - 21,065 top cells, 25,236 bank cells
     - Clock tree: gated leaves and the mean clock arrival at 1.1 GHz
   * - release 1.4, release run at 1.1 GHz (commit cb3cc1a)
     - both sign-offs PASS with the release bars at 909 ps, 28 of 28 steps of ``make signoff``
     - bank +42.8 ps, top +50.1 ps, flat +34.3 ps
     - 0
     - bank +8.0 ps, top +10.2 ps, flat +10.2 ps
     - 0
     - 0
     - 5,410.9 um2 bank; 21,083 top cells and 225 spares; 25,063 bank cells and 240 spares
     - Release 1.4
   * - release 1.4, release run at 1.0 GHz (commit cb3cc1a, the same layouts)
     - both sign-offs PASS with the release bars at 1000 ps
     - bank +133.8 ps, top +135.3 ps, flat +125.3 ps
     - 0
     - bank +8.0 ps, top +10.2 ps, flat +10.2 ps
     - 0
     - 0
     - as above
     - Release 1.4
   * - bank, metal-only trial on release 1.4's layout (``spare_in[1]`` ORed into ``flush_q``)
     - frozen check PASS, equivalence to the patched RTL, fixed path timed at 1000 and 909 ps
     - fixed path +157.8 ps at 909 ps (start +221.7), +228.8 ps at 1000 ps, level not timed
     - not timed
     - fixed path +11.5 ps (start +17.8)
     - not reported
     - 0 router
     - unchanged, 2 spares used
     - Release 1.4
   * - top, metal-only trial on release 1.4's layout (HOLD resets to 0x20)
     - frozen check PASS, equivalence to the patched RTL, fixed paths timed at 1000 and 909 ps
     - fixed paths +172.7 and +99.1 ps at 909 ps (start +274.6, +231.6), level not timed
     - not timed
     - fixed paths +57.7 and +76.7 ps (start +58.4, +55.4)
     - not reported
     - 0 router
     - unchanged, 2 spares used
     - Release 1.4
   * - bank, repaired arbiter and resets, sign-off at both grades
     - both sign-offs PASS but for the testbench's checks, run before its reset timing moved
     - +153.0 ps at 1000 ps, +62.0 ps at 909 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 25,309 cells and 240 spares
     - Repair of the drain wait and the resets
   * - top, repaired RTL at medium effort, trunk of three buffers
     - sign-off at 1.0 GHz; placed-cell goal failed
     - +120.5 ps at 1000 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 21,358 cells (at most 21,100)
     - Repair of the drain wait and the resets
   * - top, high effort, trunk of three buffers
     - final layout; ``make mean-arrival`` failed (-22.4 ps at SS, -17.5 ps at FF)
     - +51.9 ps at 909 ps (flow)
     - 0
     - +10.3 ps (flow)
     - 0
     - 0
     - 20,503 cells
     - Repair of the drain wait and the resets
   * - top, high effort, trunk of five buffers, sign-off at both grades
     - both sign-offs PASS but for the testbench's checks; every project check of ``make signoff`` PASS
     - +128.9 ps at 1000 ps, +52.4 ps at 909 ps, flat +128.8 and +52.4 ps
     - 0
     - +10.2 ps, flat +10.2 ps
     - 0
     - 0
     - 20,747 cells and 225 spares
     - Repair of the drain wait and the resets
   * - bank, metal-only trial on the repaired layout (``spare_in[1]`` ORed into ``flush_q``)
     - frozen check PASS, equivalence to the patched RTL, fixed path timed at 1000 and 909 ps
     - fixed path +101.8 ps at 909 ps, +172.8 ps at 1000 ps, level not timed
     - not timed
     - fixed path -1.8 ps
     - not reported
     - 0 router
     - unchanged, 2 spares used
     - Repair of the drain wait and the resets
   * - top, metal-only trial on the repaired layout (HOLD resets to 0x20)
     - frozen check PASS, equivalence to the patched RTL, fixed paths timed at 1000 and 909 ps
     - fixed paths +309.1 and +320.2 ps at 909 ps, level not timed
     - not timed
     - fixed paths +55.0 and +70.6 ps
     - not reported
     - 0 router
     - unchanged, 2 spares used
     - Repair of the drain wait and the resets
   * - bank, repaired read port arbiter, whole ``make signoff``
     - SIGNOFF PASS at both grades
     - +160.0 ps at 1000 ps, +76.5 ps at 909 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - 25,082 cells and 240 spares
     - Repair of the read port arbiter
   * - top, chain below the root where the tree builder put it
     - routed repair; fill stopped on SLVT trunk buffers
     - not timed at sign-off
     - not timed
     - not timed
     - 0
     - not reached
     - 20,708 cells
     - Repair of the read port arbiter
   * - top, chain beside the root
     - final layout; ``make mean-arrival`` failed at FF (-11.6 ps)
     - +52.5 ps at 909 ps (flow)
     - 0
     - +9.8 ps (flow)
     - 0
     - 0
     - 20,708 cells
     - Repair of the read port arbiter
   * - top, chain two trunk steps back, whole ``make signoff``
     - SIGNOFF PASS at both grades, 28 of 28 steps
     - +134.5 ps at 1000 ps, +43.5 ps at 909 ps, flat the same
     - 0
     - +10.4 ps, flat +10.4 ps
     - 0
     - 0
     - 20,708 cells and 225 spares
     - Repair of the read port arbiter
