Sign-off of the bank
====================

Each run was ``signoff run signoff/hailstone_bank.toml -j 4 --out build/signoff_runs/bank_full`` on the
layout that ``make bank-final`` had just built from the synthesized netlist.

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
to 20 ps (Clock tree of the bank).

Third run: the flow as it stands
--------------------------------

With the testbench building again, 27 checks passed and only record failed (no row in
``runs/signoff.csv``). Figures of this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
   * - func
     - SS
     - +67.4 ps
     - +33.1 ps
   * - func
     - TT
     - +230.1 ps
     - +19.1 ps
   * - func
     - FF
     - +288.5 ps
     - +7.1 ps
   * - shift
     - SS
     - +4,653 ps
     - +33.1 ps
   * - shift
     - TT
     - +4,753 ps
     - +19.1 ps
   * - shift
     - FF
     - +4,811 ps
     - +7.1 ps

No endpoint fails, so the total negative slack is 0 in every mode and corner. Sign-off's own clock figures
are a latency of 226 ps at SS (from the clock source, the port's driving cell included), a skew of 19.9 ps
between registers joined by paths, and 7.6 ps of port skew. Router and DRC violations are 0 (18,248 markers
lie in rules that stock blocks break too). Power is 29.8 mW, of which 25.5 mW is the SRAMs', and static IR
drop is 0.75% (5.2 mV) against the bank's 2%. Both rest on the SRAMs' typical-only view and the stated
3 mW each, so they are estimates. Standard cells cover 5,618 um2, and utilization is 61.2%.

Weaknesses
----------

Hold at the fast corner keeps 7.1 ps, which is little if flat timing of both levels reads a few ps worse.
Of the 3,463 hold buffers, 2,844 drive a scan input: the chains are stitched by location before the tree
exists, so neighbours in a chain often sit on different leaves or behind different clock gates. Ordering the
chains by clock leaf after the tree would save most of these buffers (about 5% of the cell area).
