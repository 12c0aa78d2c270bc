Release 1.3's layouts at 1.1 GHz
================================

Before any fix for the 1.1 GHz grade we judged release 1.3's layouts as they stand at a period of 909 ps,
with the constraints that now take the period from ``CORE_PERIOD``, and sorted every setup miss by its
cause. The layouts are those of release 1.3's release build (commit f64b45b, built on 2026-12-21, final
netlists, extractions and views dated 21:44 UTC). Nothing was rebuilt. The grade's sign-off configurations,
flat timing, the register file corner check and the worst-path report ran at commit aa5ca09, the miss sort
at commits bbce86d and f9a47d0, which differ only in the README (with uncommitted changes only in records
that it does not read), all on 2026-12-22.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, time (UTC)
     - What it read
   * - bank sign-off at 909 ps
     - aa5ca09, 00:02 to 00:20
     - ``signoff run`` of the bank's 1.1 GHz configuration, every step
   * - top sign-off at 909 ps
     - aa5ca09, 00:02 to 00:20
     - ``signoff run`` of the top's 1.1 GHz configuration, every step, side by side with the bank's
   * - top power at 909 ps
     - aa5ca09, 00:25 to 00:33
     - the top's power, drop and levels steps alone, after the bank's run had written its report
   * - flat timing at 909 ps
     - aa5ca09, 00:20 to 00:22
     - both final netlists and the flow's extractions, the written constraints at 909 ps and the bank's
       1.1 GHz budgets, at SS and FF
   * - register file corners at 909 ps
     - aa5ca09, 00:03 to 00:05
     - the bank's final netlist and the flow's extraction (``ba6576c0...``, ``38c58bd0...``)
   * - worst paths at 909 ps
     - aa5ca09, 00:03 to 00:10
     - the same copies as the miss sort's flow run below
   * - miss sort, sign-off extraction
     - bbce86d, 01:38 to 01:41
     - bank and top alone, with sign-off's SS extractions of both levels (``0343db72...``, ``9c0bf60e...``)
   * - miss sort, flow extraction
     - f9a47d0, 01:41 to 01:58
     - bank, top and flat, with the flow's extractions (bank ``38c58bd0...``, top ``5b988881...``)

Both miss sorts read the final netlists (bank ``ba6576c0...``, top ``c5db5e2c...``) and the bank's slow
view (``3cb5cf6c...``). ``make miss-sort`` writes ``build/miss_sort``. The sign-off extraction run is the same
target with ``MISS_SORT_FOLDER=build/miss_sort_signoff``, ``MISS_SORT_LEVELS="bank top"`` and both
``MISS_SORT_*_SPEF`` set to sign-off's ``parasitics/SS.spef``.

The register files have a typical view only. Every power and drop figure below, every figure of the register
file corner check and every slack through a register file rests on that view, so those are estimates. The
other slacks touch it only through the load of its clock pins.

Sign-off and the own checks at 909 ps
-------------------------------------

The sign-off command's lines::

    bank: FAIL  slack  35 of 36 items passed
            fail setup/func/SS: -0.017097 ns (at least 0), u_input_queue.commit_pointer[2]$_DFF_P_/QN to
            drn_oldest_stamp[11]$_DFF_P_/D; 49 of 19960 endpoints miss, by 0.347 ns in all
    SIGNOFF FAIL hailstone_bank_1100 (not signed off): 27 passed; failed: slack, record

    top:  FAIL  slack  40 of 42 items passed
            fail setup/func/SS: -0.036512 ns (at least 0), spine[0].u_drain_buffer.entries[2].value[85]$_DFF_P_/QN
            to u_l1_stage.oldest_stamp[3]$_DFF_P_/D; 18 of 10966 endpoints miss, by 0.4222 ns in all
            fail min_period/func/SS: -0.027203 ns (at least 0), u_bank0/core_clk; 4 of 4 endpoints miss
    SIGNOFF FAIL hailstone_ct_1100 (not signed off): 24 passed; failed: power, ir, slack, levels, goals, record

The top's power, drop, levels and goals steps stopped because its run reached them before the bank's run had
written the report that the top's configuration names. Run again alone, power and drop passed and levels
failed on the bank's failing report. The record step fails at both levels because ``runs/signoff.csv`` has no
rows for the grade's configurations, which only a recorded run writes.

.. list-table::
   :header-rows: 1

   * - Figure at 909 ps
     - Value
     - Run
   * - Setup at SS, bank
     - -17.1 ps, 49 of 19,960 end points, -347.0 ps in all
     - bank sign-off at 909 ps
   * - Setup at SS, top
     - -36.5 ps, 18 of 10,966 end points, -422.2 ps in all
     - top sign-off at 909 ps
   * - Minimum period of the bank views at the top
     - 936.2 ps, so -27.2 ps at each bank
     - top sign-off at 909 ps
   * - Setup at SS, flat
     - -36.5 ps at ``u_l1_stage.oldest_stamp[3]``, 310 end points, -4,365.3 ps in all
     - flat timing at 909 ps; miss sort, flow extraction
   * - Hold at FF, bank, top, flat
     - +12.1, +9.9, +9.6 ps
     - the two sign-offs; flat timing at 909 ps
   * - Bank port budgets, flat
     - 1,348 port pins timed, none over its budget
     - flat timing at 909 ps
   * - Skew and insertion, flat at SS
     - 81.3 and 506.4 ps
     - flat timing at 909 ps
   * - Register file paths at the kit's slow ratios
     - -28.7 ps (estimate)
     - register file corners at 909 ps
   * - Power at TT on the workload at 0.91 ns
     - bank 31.78 mW, top with four banks 134.03 mW (estimates)
     - bank sign-off; top power at 909 ps
   * - Static drop
     - bank 0.79%, top 0.76% (estimates)
     - bank sign-off; top power at 909 ps

The bank views' minimum period is the bank's own worst register path as the views were written, on the
flow's extraction, so it is the bank's miss seen from the top and goes with it. Power stays under the
grade's 137.0 mW, with 127.1 mW of the top's 134.03 mW in the four banks.

The register file corner check, which scales the register file by the kit's slow ratios (clock to output
337.8 ps and setup 78.6 ps as timed, against sign-off's 239.8 and 50.0 ps), failed four classes. All are
estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing end points
     - Worst
     - Worst path (cells between)
   * - read data to flops
     - 89 of 286
     - -28.7 ps
     - ``u_sram_b`` ``rdata_out[13]`` to ``u_input_queue.commit_pointer[4]`` (16)
   * - flops to read address
     - 18 of 18
     - -19.0 ps
     - ``u_pipeline.p0_data[36]`` to ``u_sram_a`` ``raddr_in[1]`` (19)
   * - flops to read enable
     - 3 of 3
     - -17.1 ps
     - ``u_pipeline.p0_data[33]`` to ``u_sram_a`` ``ren_in`` (18)
   * - read data to write mask
     - 9 of 64
     - -4.0 ps
     - ``u_sram_b`` ``rdata_out[13]`` to ``u_sram_c`` ``wmask_in[38]`` (10)

At sign-off's derates the same four classes keep +9.6 to +122.6 ps, which is why sign-off shows none of them.

The sort of the misses
----------------------

``make miss-sort`` times one level in the functional mode at SS with every Vt's Liberty loaded, lists every
failing setup end point (up to 400, worst first) with the worst path to it, and puts each path in the first
class whose rule it meets. The data path is counted from the launching register's output.

1. register file: the path starts or ends on a register file pin or passes through one;
2. gated launch late: the launching register hangs below a clock gate, the capture is a register, and the
   launch clock comes more than 10 ps after the mean late arrival of the level's ungated ``core_clk``
   registers, less any lateness of the capture against their mean early arrival;
3. wire: net delay is more than 15% of the data path;
4. cell Vt: the path meets when its RVT cells between the registers are swapped to LVT in the timer, which
   then times the same launch to the same end again, before the cells are swapped back;
5. logic depth: every other path.

``make miss-sort-bad`` failed as it must (f9a47d0, 01:58): on the bank's extraction with every tenth net
taken out it stopped on 2,538 loaded nets without parasitics, and on constraints without a clock it stopped
because no ``core_clk`` was defined.

Each path also carries the other causes as columns: depth, wire and buffer delay, cell delay by Vt, the
slack with the path's RVT cells in LVT and with all its cells in SLVT (for the path and for its end point,
whose worst path may then be another), the clock arrivals, the CRPR, and the worst slack from any register
file's read data to the end point. The tables are ``LEVEL.tsv`` beside each report, and the worst path of
each class is in full in ``LEVEL_paths.txt``.

.. list-table:: Classes (misses at SS, 909 ps)
   :header-rows: 1

   * - Level and run
     - Register file
     - Gated launch late
     - Wire
     - Cell Vt
     - Logic depth
   * - bank, sign-off extraction
     - 0
     - 0
     - 0
     - 48, worst -17.1 ps, -340.1 ps in all
     - 1, -6.9 ps
   * - bank, flow extraction
     - 0
     - 0
     - 0
     - 70, worst -26.4 ps, -942.9 ps
     - 3, worst -24.1 ps, -42.5 ps
   * - top, either extraction
     - 0
     - 0
     - 0
     - 6, worst -29.2 ps, -72.8 ps
     - 12, worst -36.5 ps, -349.4 ps
   * - flat, flow extractions
     - 0
     - 0
     - 0
     - 286, worst -29.2 ps, -3,846.0 ps
     - 24, worst -36.5 ps, -519.4 ps
   * - bank, register file at the kit's slow ratios (estimate)
     - 119 end points in four classes, worst -28.7 ps
     -
     -
     -
     -

The sort on sign-off's extraction finds sign-off's own set, 49 end points and -347.0 ps. The flow's bank
extraction holds 34.4 pF of wire where sign-off's holds 30.9 pF, so it finds 73 end points and reads the worst
9.3 ps lower. The top's two extractions differ only in their date line. Flat, the sort finds the bank's 73 misses in each of
the four banks and the top's 18, in the same classes as alone. No path of the sorted sets passes through a
register file as sign-off times it. Of the bank's 49, 18 have a path from read data, and one of those
(``u_input_queue.issue_pointer[2]``, +92.7 ps through the read data) would also miss by the corner check's
98.0 ps of extra clock to output (estimate).

.. list-table:: Secondary figures by class
   :header-rows: 1

   * - Level, class
     - Depth
     - Wire, most
     - Buffers, mean
     - RVT share of cell delay
     - Meet with the path in LVT
     - End points that then meet
     - Meet with the path in SLVT
   * - bank (sign-off extraction), cell Vt
     - 18 to 21
     - 14.8 ps (2.0%)
     - 54.0 ps
     - 48%
     - 48 of 48
     - 38
     - 48
   * - bank (sign-off extraction), logic depth
     - 16
     - 12.9 ps
     - 25.3 ps
     - 10%
     - 0 of 1
     - 0
     - 1
   * - top, cell Vt
     - 15 to 23
     - 13.1 ps (1.6%)
     - 147.0 ps
     - 49%
     - 6 of 6
     - 4
     - 6
   * - top, logic depth
     - 23 to 25
     - 5.2 ps (0.7%)
     - 0
     - 26%
     - 0 of 12
     - 0
     - 12

Worst path of each class
~~~~~~~~~~~~~~~~~~~~~~~~

Bank, cell Vt, -17.1 ps (sign-off extraction; the lines are sign-off's). The input queue's commit pointer
feeds the bank's oldest-stamp output register through 20 cells, with 463.2 ps of their delay in RVT. With
those cells in LVT the path and its end point have +27.5 ps::

    226.2 ^ u_input_queue.commit_pointer[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    335.7 v u_input_queue.commit_pointer[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
    579.1 ^ rebuffer3311/Y (BUFx6f_ASAP7_75t_R)
    638.9 ^ _30719_/Y (OA332x1_ASAP7_75t_R)
    ...
   1076.4 v drn_oldest_stamp[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -17.1   slack (VIOLATED)

Bank, logic depth, -6.9 ps (sign-off extraction). P0's data sets the enable of P1's clock gate, which is
captured at the gate's own clock pin. The clock reaches it at 98.6 ps, 97 ps ahead of the registers' early
mean, and the gate asks 56.8 ps of setup::

    236.9 ^ u_pipeline.p0_data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    935.4 v u_pipeline.u_p1_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   1007.6 ^ u_pipeline.u_p1_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
    -56.8   library setup time
     -6.9   slack (VIOLATED)

Top, logic depth, -36.5 ps. A drain buffer entry's stamp reaches the L1 stage's oldest stamp through 24
cells, three quarters of their delay already in LVT. The path alone meets in SLVT (+18.0 ps) but the end
point stays at -23.8 ps, since the stamps of the other entries and spines reach it as deep::

    535.0 ^ spine[0].u_drain_buffer.entries[2].value[85]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   1387.5 ^ u_l1_stage.oldest_stamp[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -36.5   slack (VIOLATED)

Top, cell Vt, -29.2 ps. An intake head register of the early group reaches ``u_admission.in_ready`` through
23 cells, four of them slew buffers on the head register's fanout (169.4 ps). With the RVT cells in LVT the
path has +36.6 ps, but the end point stays at -29.1 ps through other head bits::

    453.8 ^ u_intake.head_addr[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    592.4 ^ load_slew7188/Y (BUFx3_ASAP7_75t_R)
    642.9 ^ load_slew7189/Y (BUFx3_ASAP7_75t_R)
   1384.5 ^ u_admission.in_ready$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
    -29.2   slack (VIOLATED)

Flat, the worst of each class is the top's path above (logic depth, -36.5 ps; cell Vt, -29.2 ps).

Clock arrivals of gated and ungated registers
---------------------------------------------

Read from sign-off's ``setup.rpt`` at SS, func. Launch arrivals are late and capture arrivals early, both with
the 5% derates, as the paths use them.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch, clock
     - Capture, clock
     - CRPR
     - Launch minus capture, after CRPR
     - Slack
   * - bank ``commit_pointer[2]`` to ``drn_oldest_stamp[11]``
     - 226.2 ps, ungated
     - 193.7 ps, ungated
     - 7.7 ps
     - 24.8 ps
     - -17.1 ps
   * - bank ``p0_data[19]`` to ``u_drain_queue.read_pointer[4]``
     - 233.7 ps, below ``u_p0_gate``
     - 185.7 ps, ungated
     - 7.7 ps
     - 40.3 ps
     - -16.0 ps
   * - bank ``p0_data[19]`` to ``u_drain_queue.count[7]``
     - 233.7 ps, below ``u_p0_gate``
     - 199.8 ps, ungated
     - 7.7 ps
     - 26.2 ps
     - -14.4 ps
   * - top ``entries[2].value[85]`` to ``oldest_stamp[3]``
     - 535.0 ps, below the entry's gate
     - 467.5 ps, ungated
     - 35.3 ps
     - 32.2 ps
     - -36.5 ps
   * - top ``head_addr[109]`` to ``u_merge.t1_lane_pass[14]``
     - 453.2 ps, early tap and intake gate
     - 417.3 ps, early tap and merge gate
     - 30.9 ps
     - 5.0 ps
     - -10.2 ps

The miss sort puts these against every register of the level (sign-off's extraction for the bank). In the
bank 367 registers are ungated, with a mean late arrival of 232.1 ps (218.9 to 248.6) and a mean early
arrival of 195.7 ps, and 9,272 hang below 340 clock gates whose leaves' means lie within -9.8 and +10.7 ps of
the ungated mean, -0.1 ps when weighted. At the top 613 are ungated (526.3 to 537.1 ps, mean 533.5 ps, early
mean 467.3 ps) and 4,406 hang below 38 gates. The drain buffers' gates lie +0.7 to +2.1 ps from that mean,
and the intake's gate 79.6 ps ahead of it, as the early group's tap puts it.

So the gated launches arrive at the balanced mean, and the captures at the balanced early mean. Launch minus
capture after CRPR is then the gap between late and early arrivals on the part of the tree that the two
registers do not share. Between the ungated registers' means that gap is 36.4 ps in the bank, of which 15.1 ps
remain without the derates (late mean 221.1 ps, early mean 206.0 ps), and 66.3 ps at the top, of which 16.2
ps remain (508.1 and 491.9 ps). The CRPR gives back 7.7 ps of it on the worst bank paths, which share only the
clock port and the root buffer, and 35.3 ps on the worst top path. The part that remains without derates
comes from the timer itself: in a scratch session on the miss sort's copies of the bank (not kept), its
early arrivals saw less of the extraction's coupling capacitance than its late ones, 6.5 against 7.1 fF on
the clock port's net and 16.9 against 22.7 fF below a leaf buffer. Ungated launches show the same 22.0 to
24.9 ps in the bank. No miss at any level meets the gated-launch rule, and the 40.3 ps case above comes from
a capture leaf 10 ps earlier than the early mean.

What the causes call for
------------------------

Tree balance of gated leaves has little to gain. The worst paths' gated leaves are 1.6 ps (bank, sign-off
extraction) and 1.5 ps (top) after the ungated mean, and the 25 to 40 ps of launch minus capture that the
plan counted as lateness is the late and early gap on the unshared tree, which ungated pairs show too and
which a rebalance does not shorten. Only more shared tree between critical launch and capture leaves, or a
shorter tree, would give part of it back. What a tree change can recover on these paths is an early capture
leaf (up to 10 ps on the drain queue's read pointer) and the enable of P1's clock gate (-6.9 ps), which the
clock reaches 97 ps ahead of the registers below it. Moving leaves would also move the mean arrival that the
neighbours are clocked to, which finding G4 of the design review holds within 5 ps.

Synthesis and repair at 909 ps, with Vt by slack, cover most of the rest. Release 1.3's netlists were
synthesized and repaired for 1,000 ps with RVT and LVT, and RVT still gives about half the cell delay on the
failing paths (48% in the bank's, 49% in the top's cell Vt class). Swapping those cells to LVT meets every
one of the bank's 48 cell Vt paths on its own (the end point too for 38) and the top's 6 (4 end points).
The end points left over, and the top's 12 logic-depth misses into ``u_l1_stage.oldest_stamp``, need the
whole cone swapped or rebuilt. That cone is 23 to 25 cells deep with three quarters of its delay already in
LVT; its worst path alone meets in SLVT (+18.0 ps) while its end point stays at -23.8 ps. Synthesis at 909
ps may restructure it. Otherwise it takes SLVT across the cone, counted against the 35% share.

Placement at both ends of the bank's pipeline is needed for the register file paths, not for wire. Wire takes
at most 14.8 ps (2%) of any failing path, so the wire class is empty. But 38 of the bank's 49 misses launch
from P0's data registers and end at the drain queue's and input queue's pointers and the arbiter's credits,
and they carry 54 ps of buffers on average. The worst-path report at 909 ps places P0's registers at x = 28
to 48 um and the drain queue's pointers at x = 56 to 83 um, 60 to 98 um apart counting both axes. The
register file classes (estimates) span the same two ends: read data to flops at -28.7 ps on 89 end points
(worst into the input queue's ``commit_pointer``), and P0 to the read address and enable at -19.0 and
-17.1 ps. Moving P0 and P1 east would shorten the paths into the queues and lengthen those into the
register files' read address and enable, so placement is set from both ends, as finding G1 asks.

RTL changes come last, for what these leave. The candidates are the L1 stage's oldest-stamp selection, if
neither synthesis nor SLVT closes its cone, and the enable of P1's clock gate, which could be set a stage
earlier where the tree cannot give it the 97 ps back.

Not run, and noticed
--------------------

- Hold was not sorted, and the scan shift mode was not sorted. Both levels hold at FF as in release 1.3.
- The top's power and drop at the grade come from a run of those steps alone, since the whole run read them
  too early. That run's levels step fails on the bank's failing report, as it should.
- The flow's bank extraction is heavier than sign-off's (34.4 against 30.9 pF of wire), so every flow figure
  of the bank, the bank views' minimum period and the flat sort read the bank 9 ps worse than sign-off.
  This was not looked into further.
- The Vt figures are what-ifs in the timer on the routed wires. A real swap changes cell sizes, pin
  capacitance and hold, which they do not show.
