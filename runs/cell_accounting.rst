Cell accounting
===============

The README gave 4 x 26,597 + 24,686 = 131,074 placed cells against the requirement's about 113,000, and the
top placed 24,686 cells from 15,232 synthesized against an estimate of 17,000. ``make cell-origins`` now
reads each level's final database with ``scripts/cell_origins.tcl`` and breaks its placed cells down by
origin, so that each part can be judged.

Origins
-------

A cell whose name is in the level's synthesized netlist is synthesized logic, even where repair changed its
size. The flops that the floorplan stage swapped for ``SDFHx1`` keep their names, and the area that the swap
added is counted as scan's (the bank's flops are inverted-output flops already, so scan adds no inverter).
Every other cell is named by the step that made it: the clock tree's buffers and the trunk, hold repair's
``hold`` buffers, electrical repair's ``load_slew`` and similar buffers, timing repair's ``rebuffer``,
``split``, ``clone`` and ``remap`` cells, the port buffers, tie cells, and the taps and end caps. The script
stops on a cell that fits none of these, as it must when given the other level's synthesized netlist
(``make cell-origins-bad``)::

    FAIL cell origins: 16553 cells of no known origin, such as {_25951_ (OA331x1_ASAP7_75t_R)} ...

The final layouts
-----------------

From the layouts of the tenth sign-off runs, on 2026-12-21. Fill and decap cells are left out, and the
register files and banks are counted apart.

.. list-table::
   :header-rows: 1

   * - Origin
     - Bank cells
     - Bank area
     - Top cells
     - Top area
   * - synthesized logic
     - 21,006
     - 4,178.3 um2
     - 15,045
     - 2,571.0 um2
   * - scan (the swap's extra area)
     - 0
     - 701.5 um2
     - 0
     - 368.1 um2
   * - clock tree
     - 760
     - 200.2 um2
     - 387
     - 76.3 um2
   * - hold repair
     - 870
     - 72.2 um2
     - 1,978
     - 159.4 um2
   * - electrical repair
     - 253
     - 32.1 um2
     - 135
     - 15.4 um2
   * - timing repair
     - 1,568
     - 149.5 um2
     - 1,098
     - 96.9 um2
   * - port buffers
     - 337
     - 25.8 um2
     - 461
     - 34.0 um2
   * - tie cells
     - 51
     - 2.2 um2
     - 10
     - 0.4 um2
   * - taps and end caps
     - 1,268
     - 37.0 um2
     - 3,614
     - 105.4 um2
   * - placed cells
     - 26,113
     - 5,399.0 um2
     - 22,728
     - 3,427.0 um2
   * - placed cells, taps and end caps aside
     - 24,845
     - 5,362.0 um2
     - 19,114
     - 3,321.6 um2

The synthesized netlists hold 21,239 and 15,236 instances, the register files and banks included. 230 and
187 of them are gone from the layouts, replaced or removed by timing repair.

Where the hold buffers end:

.. list-table::
   :header-rows: 1

   * - Hold buffers feeding
     - Bank
     - Top
   * - scan inputs
     - 157
     - 49
   * - register data inputs
     - 547
     - 1,824
   * - register file inputs
     - 99
     - none
   * - logic
     - 67
     - 105

At the top, 1,372 of the hold buffers lie between the ``in_addr`` pins and the intake's head registers, and
most of the rest behind the other intake pins (``in_lane_valid``, ``in_tag``, ``in_warp``). Those inputs
have a minimum delay of 0 ps from the mean clock arrival, and a port's path gets no credit for the clock
tree's common path, so each needs about 30 ps at the fast corner.

What was recovered
------------------

.. list-table::
   :header-rows: 1

   * - Level and step
     - Placed cells before (taps aside)
     - After
     - What changed
   * - bank, scan re-ordered after the tree
     - 26,597
     - 24,700
     - 2,017 fewer hold buffers (scan re-order record)
   * - bank, register file derates in repair
     - 24,700
     - 24,845
     - read paths closed for a slow register file view (register file corners record)
   * - top, scan re-ordered after the tree
     - 24,686
     - 22,826
     - 1,813 fewer hold buffers
   * - top, crosstalk cures off and segments split at the mean arrival
     - 22,826
     - 19,114
     - 3,365 fewer electrical repair buffers, and fewer hold and timing repair cells behind them

The layout tool's repair buffered 3,002 nets at the top's global route (3,331 buffers) with the message that
nets into or over hardened blocks need sharper edges, while it found one slew violation and five long wires.
These are its cures against crosstalk noise. No limit of the specification asks for them and sign-off does
not judge crosstalk, so they are turned off in the tool's options. The top's sign-off electrical check
(slew, capacitance and fanout against Liberty and the constraints) still passes, on every net (top
sign-off, tenth run).

The repair margins were read against what the limits need. The hold margin of 10 ps in both levels' repair
stays: the bank's sign-off hold came out at +11.2 ps and flat hold at +11.5 ps, and flat timing reads hold
a few ps worse than a level alone. The setup margin of 10 ps also stays; setup at sign-off is +71.6 ps in the
bank, mostly because the flow's estimates at the tree stage are pessimistic, and a lower margin was not
tried. The top's slew and capacitance margins (10%) stay, because the timer gives ``scan_en``'s tree no slew
under case analysis and those margins cover it.

Totals
------

With taps and end caps aside, as sign-off counts placed cells, the table is 4 x 24,845 + 19,114 = 118,494
placed cells (100,137 synthesized, as sign-off counts them), against about 113,000 and against 131,074 before. The specification's
level table now gives 24,900 cells a bank and 19,100 at the top as the planned sizes, with the reason why
the top stays above its first estimate: the intake's hold buffers, a buffer on every port and timing
repair. The synthesized netlists are unchanged.

Release 1.2
-----------

``make cell-origins`` on release 1.2's final top (the layout of commit 03d798b; the bank is release 1.0's and
its figures above stand). Release 1.1's top is the ECO's, whose origins this script did not read; its hold
buffers are the accounting of release 1.0's top above, which the ECO kept.

.. list-table::
   :header-rows: 1

   * - Origin
     - Release 1.0's top
     - Release 1.2's top
     - Release 1.2's area
   * - synthesized logic
     - 15,045
     - 15,259
     - 2,576.0 um2
   * - scan (the swap's extra area)
     - 0
     - 0
     - 380.8 um2
   * - clock tree, with the trunk and the early group's two taps
     - 387
     - 326
     - 65.8 um2
   * - hold repair
     - 1,978
     - 126
     - 10.1 um2
   * - electrical repair, the crosstalk cures among them
     - 135
     - 4,011
     - 349.9 um2
   * - timing repair
     - 1,098
     - 142
     - 12.9 um2
   * - port buffers
     - 461
     - 462
     - 40.9 um2
   * - tie cells
     - 10
     - 9
     - 0.4 um2
   * - placed cells, taps and end caps aside
     - 19,114
     - 20,335
     - 3,436.8 um2

Release 1.1's ECO had brought the top to 21,655. Against it, release 1.2 has about 2,000 fewer hold buffers,
since the early group meets the intake's hold in the clock tree (specification, Clocking), and about 1,000
fewer timing repair cells, since the placer keeps none of its own buffers. The crosstalk cures are on at
every stage and take 4,011 cells against release 1.1's 1,824 from its ECO. Of the 126 hold buffers, 12 lie
between the intake pins and T0, 34 between T0 and T1's copies of its bits, 21 feed scan inputs, and the other
59 lie mostly on T1's paths into the steer stage. The synthesized netlist holds
15,292 instances, 29 of which repair removed or replaced.

Not checked
-----------

The origins come from instance names. A cell that a later step resized or moved keeps the origin of the
step that made it, and a cell that repair renamed would stop the script. The crosstalk cures were judged
only against the limits: the layout was not analysed for noise.
