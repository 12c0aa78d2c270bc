Clock tree of the bank: buffers, SRAM clocks and the skew bound
===============================================================

The bank's tree must stay within 250 ps of insertion delay from the bank's clock pin and should keep its
skew at 40 ps or less, since the chip holds 100 ps across both levels. The SRAM clock pins hang on the
register tree. Insertion delay and skew below are the project's own checks (``make check-clock``) on the
extracted final layout, without derates, over every register and SRAM clock pin: the latest arrival at the
slow corner, and the spread of arrivals at each corner.

Tree buffers
------------

With the kit's RVT buffers the tree builder reported 249 to 276 ps of latency on the first placement, over
the partition's share. LVT buffers from BUFx4 to BUFx24, with a BUFx24 root, brought it to 210 to 230 ps, and
the repairs after the tree then met setup and hold at both corners (+48.3 ps and +10.0 ps). The clock wires
are estimated on M5.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built, so that the tree builder does not
give the three SRAMs a macro tree of their own. Each SRAM then gets a BUFx12f beside its clock pins, fed from
the same net as the nearest ungated leaf buffer. A first version copied that leaf buffer, which was a BUFx4
at SRAM B, and the flow's estimate after the tree then put its two 25 fF pins about 45 ps after the latest
flop at the slow corner. A fixed BUFx12f keeps them with their neighbours. The first version also took a
leaf behind a clock gate for SRAMs A and C, since the walk of the scan step passes through clock gates. The
walk now stops at any cell that is not a buffer.

In release 1.3 the bank's netlist and tree changed, and the SRAMs became the latest sinks: the project's
skew check read 41.7 ps at the slow corner, over the bank's share of 40 ps, with the three SRAMs' clock pins
at 223.6 to 232.7 ps against the registers' median of 203.8 ps. Each BUFx12f took about 43 ps into its two
pins, about twice a leaf buffer's delay. It is now fed from the net one level above the nearest leaf, the
input of that leaf's own driver. The SRAMs then arrive at 185.7 to 192.2 ps against a median of 204.9 ps,
and the skew reads 35.0 / 24.2 / 20.0 ps at the slow, typical and fast corners, with an insertion delay of
220.6 ps (Sign-off of the bank, thirteenth run).

Skew bound
----------

The tree builder may trade skew for setup slack, so we first bounded it at 30 ps and then at 20 ps, on
figures of the project's skew check that later proved wrong. On the layout with the 20 ps bound the check read
186.5 ps of insertion delay, and the same check on sign-off's SPEF of that layout read 263.7 ps. It had two
faults.
The timer sees an extraction only once it is written to a SPEF and read back, so the check had timed every
clock net without its wires. It also counted the 21 ps of the outside driving cell, which the constraints put
on the clock port. The check now reads its extraction back from a SPEF, gives each via cut the platform's
resistance as sign-off does (the technology LEF gives none), and counts from the arrival at the cells behind
the clock pin. On sign-off's SPEF and on its own extraction it then gives the same figures.

With the check mended, the same layouts read as follows.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Tree options
     - Skew slow / typical / fast
     - Insertion delay, slow
     - Setup / hold, final
   * - before the RTL change of the drain queue and victim buffer
     - skew bound 30 ps
     - 24.3 / 20.5 / 18.5 ps
     - 214.4 ps
     - +53.2 / +9.1 ps
   * - same
     - skew bound 30 ps, tree built without timing
     - 23.9 / 19.9 / 17.6 ps
     - 216.4 ps
     - +63.8 / +7.7 ps
   * - after that change
     - none (the flow now)
     - 25.1 / 23.4 / 23.9 ps
     - 213.5 ps
     - +64.8 / +7.6 ps
   * - same
     - skew bound 30 ps
     - 36.4 / 34.2 / 35.1 ps
     - 224.3 ps
     - +55.9 / +9.1 ps
   * - same
     - skew bound 30 ps, tree built without timing
     - 38.4 / 32.7 / 34.4 ps
     - 235.8 ps
     - +53.4 / +8.4 ps
   * - same
     - skew bound 20 ps
     - 36.6 / 29.2 / 25.8 ps
     - 241.7 ps
     - +51.6 / +8.2 ps

Setup and hold in the last column are the flow's own figures on its extraction, worst over the slow and fast
corners. On the current netlist a bound only made the tree deeper and later, so the flow builds the tree
without one. The latest sinks are then the SRAM clock pins (210 to 213 ps), at the level of the latest flops
(210 ps), and the earliest are port registers beside the clock pin (188 ps). A run of the same flow in a
scratch folder gave a final DEF identical to the one that ``make`` built.

Bad inputs
----------

``make check-clock-bad`` swaps one clock buffer of the final DEF for a BUFx2 and runs each check on it, with
the parasitics that the check extracted from the good layout (the weak cell's pins miss the routed wires, so
the bad layout cannot be extracted itself). With the root weakened the insertion delay check failed
(388.2 ps against 250), and with one leaf weakened the skew check failed (106.3 ps against 40). The first
version of these runs stopped on an unreadable SPEF of the bad layout, which fails too, but not on a figure.

Not checked
-----------

Skew across both levels needs the top's tree and is not measured here. The checks use the kit's one set of
extraction rules at every corner, as sign-off does.
