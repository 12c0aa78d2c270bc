Setup slack of the top between the eighth and tenth runs
========================================================

The top's sign-off setup slack at the slow corner was +63.0 ps in its seventh and eighth sign-off runs and
+44.7 ps in its tenth, which is release 1.0 (commit 0e5aee3). Both worst paths run from a drain buffer's read
pointer to the L1 stage's oldest stamp. In the eighth run it was ``spine[3].u_drain_buffer.read_pointer[2]``
to ``u_l1_stage.oldest_stamp[11]`` through 25 cells, in the tenth ``spine[0].u_drain_buffer.read_pointer[0]``
to ``u_l1_stage.oldest_stamp[5]`` through 27 cells. The 23-cell path of the record Worst paths of each level
and of the assembly is the one that the flow's own extraction puts first.

Between the eighth run (whose layout is that of commit 32cae22) and the release, these commits changed the
top's layout or what it reads:

- bb16ff9 and 030a2bc turn off the layout tool's crosstalk cures at the top. The first writes the option into
  ``repair_policy`` in tools/, the second calls it at placement, tree and routing.
- 030a2bc and 22600a5 order the scan chains by clock group after the tree, at both levels.
- e4139e8 times the register files with the kit's corner ratios in the bank's repair. With the re-order, this
  changed the bank's layout and the bank views that the top's tree, routing and final timing read.

No RTL, constraint or other flow script changed in that range. 431eadf touched the flat timing target alone.

How we tested it
----------------

Each variant is a copy of commit 0e5aee3 with its own build folder, seeded with release 1.0's synthesis,
bank layout, bank views and top layout, and rebuilt with ``make top-final LAYOUT_THREADS=4``. The stamps
skip every stage whose inputs did not change. Rebuilt from its placement, the unchanged release gave a final
netlist, DEF and extraction byte-identical to the released ones. The flow is therefore deterministic, and any
difference in a variant comes from its own change.

- A: the cures on at placement, tree and routing (``repair_policy`` left empty).
- B: the cures off at placement and tree, as released, and back to the tool's default at routing only. Its
  placement and tree databases are byte-identical to the release's.
- C: the cures on at placement and tree, off at routing.
- D: the cures off as released, with the timing repair at global route given a 40 ps setup margin instead of
  10 ps. This tests the mechanism below and is not a proposed change.

Each final top was timed with ``signoff run signoff/hailstone_ct.toml --only slack -j 4 --out DIR``, on
sign-off's own extraction. The release copy gave +44.726 ps and +11.373 ps, as in the tenth run. For the
paths we used a timing session of our own on each run's database and extraction, with the same libraries and
constraints as sign-off, and ``report_checks -path_delay max -format full_clock_expanded`` on chosen end
points. It matched sign-off's worst setup slack to 0.1 ps in every run, the eighth run's included. The eighth
run's bank views no longer exist, so its layout was timed with the release's. None of the paths below passes
through a bank.

Results
-------

Setup is sign-off's worst at SS in ``func``, hold its worst at FF. Placed cells are counted as in sign-off,
without fill, taps, end caps and the banks. The repair column gives the flow's worst setup at the start of the
timing repair at global route, with the number of end points below its setup margin.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cures at placement and tree
     - Cures at routing
     - Repair at global route starts at
     - Setup at SS
     - Hold at FF
     - Placed cells
     - Worst path to ``oldest_stamp[5]``
   * - eighth sign-off run
     - on
     - on
     - not recorded
     - +63.0 ps
     - +10.3 ps
     - 24,686
     - +68.4 ps
   * - release 1.0, rebuilt
     - off
     - off
     - +23.6 ps, none below
     - +44.7 ps
     - +11.4 ps
     - 19,114
     - +44.7 ps
   * - A
     - on
     - on
     - -26.6 ps, 41 below
     - +62.3 ps
     - +12.1 ps
     - 22,882
     - +64.2 ps
   * - B
     - off
     - on
     - -62.7 ps, 56 below
     - +63.3 ps
     - +11.2 ps
     - 22,549
     - +72.2 ps
   * - C
     - on
     - off
     - +34.5 ps, none below
     - +51.9 ps
     - +11.6 ps
     - 19,764
     - +53.5 ps
   * - D (40 ps margin at global route)
     - off
     - off
     - +23.6 ps, 7 below
     - +72.2 ps
     - +10.5 ps
     - 19,458
     - +74.1 ps

The worst setup paths of the variants are ``spine[0].u_drain_buffer.read_pointer[3]`` to
``u_l1_stage.oldest_stamp[4]`` in A (24 cells) and C (25), ``u_intake.head_addr[93]`` to
``u_admission.in_ready`` in B (20), and ``spine[1].u_drain_buffer.entries[5].value[87]`` to
``u_l1_stage.oldest_stamp[11]`` in D (23).

Finding
-------

Turning the crosstalk cures off at routing caused the drop. With the cures back on at routing alone, on the
release's own placement and tree, sign-off reads +63.3 ps, 18.5 ps above the release and 0.3 ps above the
eighth run. With the cures on at every stage (A) it reads +62.3 ps, which recovers 17.6 of the 18.3 ps.

None of the cures' buffers lies on the path. At global route they add 3,544
buffers on 3,317 nets into and over the banks (3,270 in A) and resize 1,806 cells. That load takes the
flow's estimate of the worst setup from +23.6 ps to -62.7 ps, so the timing repair that follows has 56 end
points below its 10 ps margin and works on setup. It ended at +43.6 ps by the flow's estimate. With the cures
off, the repair starts at +23.6 ps with no end point below its margin, and it then only sizes all cells
together for slack and area (1,114 cells, 438 of them to another threshold voltage). Between the tree and the
final layout, 464 cells of the release moved from LVT to RVT and 30 the other way. Five of the moves to RVT
lie on the release's worst path, whose 27 cells were all LVT after the tree. In B four of those five stayed
LVT. D confirms this. Without the cures, but with a margin that puts seven end points below it, the same
repair reads +72.2 ps at sign-off for 344 more cells. C starts its repair above the margin as well and lands
at +51.9 ps, between the two groups.

We timed the release's worst path through the same 27 cells in the release and in B. The data path is 41.6 ps
shorter in B, and the clock and the setup time take back 0.3 ps of it:

.. list-table:: ``spine[0].u_drain_buffer.read_pointer[0]`` to ``u_l1_stage.oldest_stamp[5]``, same cells
   :header-rows: 1

   * - Part
     - Release
     - B
   * - Launch clock arrival
     - 488.7 ps
     - 485.7 ps
   * - Capture clock arrival
     - 425.1 ps
     - 422.3 ps
   * - Reconvergence credit
     - 57.2 ps
     - 56.8 ps
   * - Clock to output of the read pointer
     - 97.1 ps
     - 97.0 ps
   * - ``_16659_``
     - OA22x2 RVT, 36.6 ps
     - OA22x2 LVT, 27.1 ps
   * - ``_19142_``
     - NOR2x1 RVT, 18.8 ps
     - NOR2x1 LVT, 13.5 ps
   * - ``_19232_``
     - AO21x2 RVT, 50.3 ps
     - AO21x1 LVT, 38.1 ps
   * - ``_19235_``
     - AOI21x1 RVT, 23.1 ps
     - AOI21x1 LVT, 18.0 ps
   * - The other 23 cells (``_19231_`` RVT in both)
     - 653.8 ps
     - 645.0 ps
   * - Wires
     - 6.8 ps
     - 6.1 ps
   * - Data path
     - 886.5 ps
     - 844.9 ps
   * - Setup time
     - 32.4 ps
     - 32.5 ps
   * - Slack
     - +44.7 ps
     - +86.0 ps

The four cells that the repair left on LVT in B give 32.1 ps. The rest comes from small changes of slew and
load along the path. In B the worst path to ``oldest_stamp[5]`` takes another branch after ``_19195_``
(+72.2 ps), and B's worst path overall is now the intake's ``in_ready`` at +63.3 ps. The tree's cells are the
same in both layouts. Its routed wires differ, and the launch and capture arrivals moved together by about
3 ps.

The report lines of the two paths, at the points that differ::

    release 1.0
       1    0.7   14.2   36.6  658.3 ^ _16659_/Y (OA22x2_ASAP7_75t_R)
       1    0.6   20.6   18.8  719.2 v _19142_/Y (NOR2x1_ASAP7_75t_R)
       3    3.0   25.7   50.3  962.5 v _19232_/Y (AO21x2_ASAP7_75t_R)
       1    1.1   30.8   23.1  985.8 ^ _19235_/Y (AOI21x1_ASAP7_75t_R)
                  16.6    0.0 1375.2 ^ u_l1_stage.oldest_stamp[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                         57.2 1452.3   clock reconvergence pessimism
                                44.7   slack (MET)

    B, cures on at routing
       1    0.7   12.7   27.1  645.6 ^ _16659_/Y (OA22x2_ASAP7_75t_L)
       1    0.6   20.9   13.5  699.2 v _19142_/Y (NOR2x1_ASAP7_75t_L)
       3    2.9   31.0   38.1  931.6 v _19232_/Y (AO21x1_ASAP7_75t_L)
       1    1.1   28.4   18.0  949.7 ^ _19235_/Y (AOI21x1_ASAP7_75t_L)
                  16.5    0.0 1330.6 ^ u_l1_stage.oldest_stamp[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                         56.8 1449.1   clock reconvergence pessimism
                                86.0   slack (MET)

The cures' buffers therefore did not protect this path. The timing repair at global route stops at its
10 ps margin on the flow's own estimate, which reads the routed release lower than sign-off does (+25.9 ps
after that repair and +30.2 ps on the flow's final extraction, against +44.7 ps). With the cures on, their
load pushed the top below that margin, and the repair bought the slack back on its way. A larger setup margin
at global route gives the slack back without the cures' 3,270 to 3,544 buffers, as D shows, but D was run
only to test the mechanism.

Not run
-------

- Only sign-off's slack check ran on the variants. Electrical checks, IR drop, DRC, LVS, the record and the
  flat timing were not run, and the variants are not signed off. D's hold at FF (+10.5 ps) is 0.9 ps below
  the release's.
- The scan re-order and the new bank views were not tested alone, and the eighth run's bank views were not
  rebuilt. A and B land within 1 ps of the eighth run, which leaves about a picosecond for those two changes
  together. C shows that a changed placement alone moves the worst slack by several picoseconds, so a figure that
  small cannot be assigned to them.
- Each variant is one layout. The flow is deterministic, but we did not vary anything else to measure the
  spread of its results.
- The paths here do not pass through a bank, but sign-off times the top with the banks' views, whose register
  file arcs rest on a typical-only model, so every slack above is an estimate.
