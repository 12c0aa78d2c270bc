First placement of both levels
==============================

This run took the synthesized netlists (``VICTIM_ENTRIES`` of 16, RVT and LVT cells, 19,027 cells in the
bank and 14,237 at the top) through the floorplan, power grid, scan swap, global placement, scan stitch and
legal placement of the bank, and then of the top with the placed bank's abstract and timing view
(``make layout-place check-floorplan``). It fixed the bank and die outlines. Two runs from a clean build
folder on the previous netlists gave the same DEF files, byte for byte.

Outlines
--------

The bank is sized from its netlist with every plain flop counted as the ``SDFHx1`` that replaces it, at 54%
of the core. The core is one row pair in from the die at the bottom and the top, so that the outer rails keep
their vias. The die of the top follows from the bank, the margins, the channel and the spine, whose width is
set here by the 348 intake pins at 0.096 um each rather than by the top's own cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - Bank cells
     - 3,798.4 um2 of synthesized cells by their LEF outlines, 640.5 um2 more for 8,789 scan flops, and
       702.2 um2 of SRAMs
     - 5,141.1 um2
   * - Bank core
     - 5,141.1 / 0.54 at a height of 0.9 of the width, in row pairs
     - 102.60 x 92.88 um, 53.95%
   * - Bank die
     - core plus one row pair at the bottom and the top
     - 102.60 x 93.96 um (190 x 174 row pairs)
   * - Spine
     - the larger of 2,805.3 um2 of top cells at 50% (28.54 um) and 348 pins (35.38 um)
     - 35.64 um
   * - Die width
     - left margin 5.40 + 2 x 102.60 + spine 35.64
     - 246.24 um
   * - Die height
     - bottom margin 5.40 + 2 x 93.96 + channel 8.64 + one row pair 0.54
     - 202.50 um, 1.216 wide for 1 tall

Placement
---------

Both levels placed legally (``check_placement``). Slack is at the slow corner with ideal clocks and
placement parasitics. The SRAM arcs rest on its typical-only model, and the top's bank arcs on a view written
from the placed bank before any clock tree, so the top's figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan
     - Worst setup slack
     - Total negative slack
   * - Bank
     - 8 chains of 1,098 or 1,099 flops
     - +13.9 ps
     - 0
   * - Top
     - 8 chains of 613 or 614 top flops, then the four banks; 51 ``reg_clk`` flops in chain 8
     - +8.3 ps
     - 0

On the previous netlists (18,825 and 14,338 cells) and before the ports were buffered, the top missed by 160.8 ps on a path from ``u_bank2/sts_live``, which an
``INVx1`` inside the bank drove over the top's wire. With a buffer on every port of both levels, and repairs
kept to the RVT and LVT cells that synthesis was given, the top met with 8.1 ps to spare, and the bank's slack
went from +41.2 to +42.6 ps.

Floorplan check on a bad input
------------------------------

``make check-floorplan-bad`` moved ``core_clk`` of the placed top to the middle of the top edge and ran the
floorplan check on it. The check failed as it should, with one line::

    FAIL top pins: {core_clk on the north edge, M5 at 123.132 202.380}
    17 passed, 1 failed

On the layouts as placed, all 18 of its checks passed.

Not run
-------

The early sign-off run was not made, because the bank's design description did not exist yet. The grid was
checked for connection only; its IR drop from the bumps is not estimated yet.
