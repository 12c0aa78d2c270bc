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
the same net as the nearest ungated leaf buffer. A first version copied that leaf buffer, which was a BUFx4 at
SRAM B: its two 25 fF pins then clocked about 45 ps after the latest flop at the slow corner. A fixed BUFx12f keeps them with their
neighbours. A first version also took a leaf behind a clock gate for SRAMs A and C, since the chain walk of
the scan step passes through clock gates. The walk now stops at any cell that is not a buffer.

Skew bound
----------

The tree builder trades skew for setup slack unless a limit bounds it. Its own report of the tree (about
20 ps) was far below what the extracted layout showed, because the registers near the clock pin on the east
edge end up early once routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Tree limit
     - Skew slow / typical / fast
     - Insertion delay, slow
     - Setup / hold, final
   * - first complete route
     - 9,623 flops, before the RTL change of the drain queue and victim buffer
     - none
     - 55.6 / 38.0 / 28.3 ps
     - 178.4 ps
     - +44.2 / +5.3 ps
   * - skew bounded
     - same
     - 30 ps
     - 27.3 / 19.9 / 15.7 ps
     - 172.9 ps
     - +53.2 / +9.1 ps
   * - new netlist
     - after that RTL change
     - 30 ps
     - 48.7 / 31.3 / 22.1 ps
     - 182.9 ps
     - +55.9 / +9.1 ps
   * - tighter bound (the flow now)
     - same
     - 20 ps
     - 36.6 / 24.1 / 17.5 ps
     - 186.5 ps
     - +51.6 / +8.2 ps

Setup and hold in the last column are the flow's own figures on its extraction, worst over the slow and fast
corners. A tree without regard to timing (bounded at 30 ps) gave 50.3 ps on the new netlist, and a 15 ps
bound gave the same tree as 20 ps. The earliest sinks are port registers beside the clock pin (``slot_valid``,
``stamp_now_q``), the latest are signature flops at the far side of the pipeline.

Bad inputs
----------

``make check-clock-bad`` swaps one cell of the final DEF for a BUFx2 and runs each check on it. With the root
weakened the insertion delay check failed (260.6 ps against 250), and with one leaf weakened the skew check
failed (65.6 ps against 40). Both pass on the final layout.

Not checked
-----------

Skew across both levels needs the top's tree and is not measured here. The checks use OpenROAD's extraction
with the kit's one set of rules; sign-off extracts afresh.
