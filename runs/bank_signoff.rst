Sign-off of the bank
====================

Each run was ``signoff run signoff/hailstone_bank.toml -j 4 --out build/signoff_runs/bank_full``, the fourth
and fifth with ``--record``, on the layout that ``make bank-final`` had just built from the synthesized
netlist.

First run: a cell and a net of one name
---------------------------------------

The first run judged the layout with the tree bounded at 30 ps. Every check that reads the final netlist
stopped, and the parasitics check failed on three nets::

    ERROR rtl  ... Cannot add cell `\u_pipeline.u_sram_a.u_macro_clock' because a signal with the same name
               was already created
    FAIL  parasitics  fail SS: 3 of 26678 loaded nets have no or partial parasitics (unrouted or open?):
               u_pipeline.u_sram_a.u_macro_clock, u_pipeline.u_sram_b.u_macro_clock, ...

The clock tree step named each SRAM's new leaf buffer and its output net alike, which the database allows and
a Verilog netlist does not. The buffer is now ``..._clock_buffer`` and the net ``..._clock``. In the same run
placement, grid, lvs, routing, electrical, slack (36 items), corners and drc passed. The run was stopped
before its function checks, because the netlist had changed under it (next section).

Second run: new netlist
-----------------------

The RTL of the drain queue and the victim buffer had changed, so ``make`` synthesized the bank again and
rebuilt the layout. Every layout, timing and deck check passed. Bench, coverage, gate simulation, mutants,
power and IR drop could not run, because the testbench did not build in the simulator at that time
(``Unsupported: Incrementation in this context``), and record failed because ``runs/signoff.csv`` had no row
for the bank. The project's skew check then read 48.7 ps at the slow corner, so the tree bound went from 30
to 20 ps. That figure came from the check before it was mended (Clock tree of the bank).

Third and fourth runs: tree bounded at 20 ps
--------------------------------------------

With the testbench building again, 27 checks passed and only record failed, because ``runs/signoff.csv`` had
no row for the bank. The fourth run, on the same layout with ``--record``, wrote that file and gave SIGNOFF
PASS, with setup +67.4 ps at SS and hold +7.1 ps at FF. The project's clock check, once mended, read 241.7 ps
of insertion delay and 37.8 ps of skew on this layout, so the tree bound was dropped (Clock tree of the bank).

Fifth run: the flow as it stands
--------------------------------

The fifth run, with ``--record``, judged the layout of the tree without a bound and gave SIGNOFF PASS: 27
checks passed, and record wrote its 37 figures to ``runs/signoff.csv`` without comparing them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
   * - func
     - SS
     - +75.5 ps
     - +33.9 ps
   * - func
     - TT
     - +216.6 ps
     - +16.8 ps
   * - func
     - FF
     - +278.4 ps
     - +7.1 ps
   * - shift
     - SS
     - +4,657 ps
     - +33.9 ps
   * - shift
     - TT
     - +4,757 ps
     - +16.8 ps
   * - shift
     - FF
     - +4,815 ps
     - +7.1 ps

No endpoint fails, so the total negative slack is 0 in every mode and corner. Sign-off's own clock figures
are a mean register arrival of 211 ps at SS, counted from the clock source with the port's driving cell and
midway between the derates, 19.2 ps of skew between registers joined by paths, and 8.5 ps of port skew. The
project's checks on the same layout read 213.5 ps of insertion delay from the clock pin and 25.1 ps of skew
at the slow corner. Router and DRC violations are 0 (18,715 markers lie in rules that stock blocks break too,
and the deck ran on 36 of the 110 windows). Power is 29.6 mW, of which 25.5 mW is the SRAMs', and static IR
drop is 0.75% (5.2 mV) against the bank's 2%. Both rest on the SRAMs' typical-only view and the stated 3 mW
each, so they are estimates. Standard cells cover 5,512 um2, and utilization is 60.2%.

Sixth run: the top's RTL changed
--------------------------------

The bank's bench is the top's, so registering ``ins_credit`` and ``sts_*`` in the top's RTL left the fifth
run out of date, and the top's levels check said so (``changed since: rtl/hailstone_ct.sv``). The sixth run,
``signoff run signoff/hailstone_bank.toml --record -j 8 --out build/signoff_runs/bank_full``, judged the same
layout (the bank's RTL, netlist and layout are unchanged) and gave SIGNOFF PASS with 27 checks passed. Its 37
figures equal the fifth run's, so ``runs/signoff.csv`` did not change.

Seventh run: a stronger bench
-----------------------------

The bench gained checks against the mutants that had survived (the top's sign-off record, eighth run). The
seventh run, ``signoff run signoff/hailstone_bank.toml --record -j 8 --out build/signoff_runs/bank_full``, on
the same layout, gave SIGNOFF PASS with 27 checks passed. One mutant survives at this level: bit 39 of the
issued queue entry inverted, which is bit 0 of the signature. It is inverted where the signature is stored
and where it is compared alike, signatures are only compared for equality and no port carries one, so no
port value changes and no test can tell it apart. The record gained ``bench_drain_refused_cycles`` (4), and
``bench_overflow_count`` became 15, the most overflows in one bank now that the overflow run visits every
bank.

Eighth to tenth runs: closure at the cause
------------------------------------------

The outline goal of the locked limits (at most 10,620 um2) joined the configuration, and the layout changed
three times: the scan chains ordered by clock group after the tree (eighth run), the register files timed with
the kit's corner ratios in repair (ninth run), and each chain segment split at the mean clock arrival (tenth
run). The bench gained the exact insert credit count after each reset. Each run was ``signoff run
signoff/hailstone_bank.toml --record -j 8 --out build/signoff_runs/bank_rN`` and gave SIGNOFF PASS with 28
checks passed, the goals check among them::

    goals        die_area_um2 10503 (at most 10620)
    slack        setup/func/SS +0.071583 ns, u_pipeline.p1_line[23] to u_pipeline.u_arbiter.credits[1]
                 hold/func/FF +0.011166 ns, u_drain_queue.g_entry[145].ticket[3] to g_entry[99].ticket[4]/SI
    SIGNOFF PASS hailstone_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Cell area
     - Placed cells
     - IR drop
   * - seventh
     - +75.5 ps
     - +7.1 ps
     - 5,511.6 um2
     - 26,597
     - 0.75%
   * - eighth, chains re-ordered
     - +73.1 ps
     - +11.8 ps
     - 5,372.2 um2
     - 24,700
     - 0.75%
   * - ninth, register file derates
     - +69.1 ps
     - +11.5 ps
     - 5,381.0 um2
     - 24,819
     - 0.75%
   * - tenth, segments split at the mean (recorded)
     - +71.6 ps
     - +11.2 ps
     - 5,362.0 um2
     - 24,845
     - 0.75%

The records of the changes are Scan chains ordered by clock group and Register file paths at the slow and
fast corners. The mutant of signature bit 0 still survives, for the reason given under the seventh run.

Eleventh to thirteenth runs: release 1.3's bank
-----------------------------------------------

Release 1.3 lays the bank out again with 16 spare islands and four spare inputs and four spare outputs on its
east edge (Spare cells at both levels). The eleventh and twelfth runs were ``signoff run
signoff/hailstone_bank.toml`` on the first such layout. The eleventh passed every check but record, whose
figures were release 1.0's (wire length 207,982 against 202,741 um). The twelfth, with ``--record``, gave
SIGNOFF PASS, with the structure check listing the spare pins as an unread input and a constant output, and
the new setup goal of +50 ps met at +58.8 ps.

The project's own skew check of that layout then failed at the slow corner: 41.7 ps against the bank's share
of 40 ps, from a drain queue register at 191.0 ps to a register file's write clock at 232.7 ps. Each SRAM's
clock buffer, a BUFx12f that drives two clock pins of about 25 fF, took about 43 ps, twice a leaf buffer's
delay, and it was fed from the same net as its nearest leaf, so the three SRAMs were the latest sinks, 20 to
29 ps after the registers' median of 203.8 ps. The buffer is now fed from the net one level above that leaf.
The SRAMs then arrive at 185.7 to 192.2 ps, a little ahead of the median of 204.9 ps, and the skew reads
35.0, 24.2 and 20.0 ps at the slow, typical and fast corners. The thirteenth run is the bank of release 1.3's
release run (Release 1.3)::

    goals        die_area_um2 10503 (at most 10620), setup_slack_ns 0.073903 (at least 0.05)
    slack        setup/func/SS +0.073903 ns, u_input_queue.commit_pointer[2] to drn_oldest_stamp[11]
                 hold/func/FF +0.012126 ns, u_input_queue.g_entry[4].data[45] to g_entry[30].data[45]/SI
    SIGNOFF PASS hailstone_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Cell area
     - Placed cells
     - Power
   * - tenth, release 1.0's bank
     - +71.6 ps
     - +11.2 ps
     - 5,362.0 um2
     - 24,845
     - 29.70 mW
   * - twelfth, spares and spare pins (recorded)
     - +58.8 ps
     - +11.4 ps
     - 5,403.5 um2
     - 24,909 and 240 spares
     - 29.77 mW
   * - thirteenth, SRAM clock buffers one level up (release 1.3)
     - +73.9 ps
     - +12.1 ps
     - 5,423.9 um2
     - 24,973 and 240 spares
     - 29.78 mW

In the twelfth run setup had fallen by 12.8 ps on a path from the pipeline's P0 data into the input queue's
issue pointer, which no spare island sits on. It was not traced further, and the thirteenth run's layout
regained it.

Weaknesses
----------

Hold at the fast corner is +12.1 ps, which the repair margin of 10 ps sets. Before the chains were ordered
by clock group it was +7.1 ps, and 2,220 of the 2,738 hold buffers led to scan inputs; now 157 of 870 do. One
mutant survives, for the reason given under the seventh run.
