Bank port budgets
=================

Every port of ``hailstone_bank`` is registered inside the bank, so each path across its edge runs from one
flop to another in a single core cycle. Inserts, ``stamp_now``, ``cfg_hold``, ``cfg_flush`` and the bank reset
leave the top's spine registers (T3) beside the bank's pins and end in the bank's boundary registers (B0).
``drn_credit`` leaves the L1 stage at the head of the spine. The bank's outputs leave its pipeline and queue
flops and end in the drain buffers at the head of the spine, in the admission logic at its foot and in the
register block. We split each such path into a part for the top and a part for the bank, and write the
bank's part as port delays before the banks are placed, as the top-down flow in *Hierarchical Design in
VLSI: Partitioning, Budgeting and Top-Level Assembly* (section "Hierarchical physical design flow") has it.

Both levels count their port delays from the mean clock arrival at their own registers, so the delays in the
bank's constraints are the top's share of the cycle. The specification's skew limit, 100 ps across both
levels, is kept out of every path.

Functional mode
---------------

The parts of each path were estimated at the SS corner from the kit's Liberty, with OpenSTA timing a
``DFFHQNx1_ASAP7_75t_R`` that drives four ``BUFx4_ASAP7_75t_R`` stages, each loaded with 50 um of the
platform's signal wire (0.173 fF/um), under the 5% derate. A stage came to about 62 ps and the flop's clock to
output to 138 ps at 9 fF. All figures below are estimates. The drain path is the longer one, because the drain
buffers stand at the head of the spine, up to about 150 um from the lower banks' pins.

.. list-table:: Inserts into the bank (ps)
   :header-rows: 1

   * - Part
     - Side
     - Estimate
   * - T3 or L1-stage flop, clock to output
     - top
     - 140
   * - Spine wire to the bank pin, one stage beside the pins, three for ``drn_credit``
     - top
     - 60 to 190
   * - Input buffer and wire to B0
     - bank
     - 60
   * - B0 setup
     - bank
     - 30
   * - Setup uncertainty
     - bank
     - 30
   * - Skew between the levels
     - both
     - 100

.. list-table:: Drains, credits and status out of the bank (ps)
   :header-rows: 1

   * - Part
     - Side
     - Estimate
   * - Pipeline or queue flop, clock to output
     - bank
     - 140
   * - Wire from the flop to the pin, up to 80 um
     - bank
     - 130
   * - Spine wire to the drain buffers, up to 150 um
     - top
     - 190
   * - Write-enable logic of the drain buffer
     - top
     - 60
   * - Drain-buffer setup
     - top
     - 30
   * - Setup uncertainty
     - bank
     - 30
   * - Skew between the levels
     - both
     - 100

An insert needs 330 ps of the top at most, with the skew 430 ps, so we give the top 500 ps and the bank
keeps 1000 - 500 - 30 = 470 ps for the 90 ps that it needs. A drain needs 280 ps of the top, with the skew
380 ps, so the top gets 550 ps and the bank keeps 1000 - 550 - 30 = 420 ps for its 270 ps. Each side then has
between 70 ps and 380 ps in hand.

From release 1.4 one layout serves two grades, 1.0 GHz and 1.1 GHz, whose period is exactly 909 ps. The
estimates above do not depend on the period, so the top still needs 430 ps for an insert and 380 ps for a
drain, skew included, and the bank 90 and 270 ps. The shorter period takes 91 ps from every path. Most of it
goes to the bank, which had the most in hand. The top's inserts already had the least, so they give up only
20 ps and its drains 30 ps:

.. list-table:: Split of a cycle at each grade (ps)
   :header-rows: 1

   * - Path
     - Grade
     - Top's budget
     - Top in hand
     - Bank keeps
     - Bank in hand
   * - Insert
     - 1.0 GHz
     - 500
     - 70
     - 1000 - 500 - 30 = 470
     - 380
   * - Insert
     - 1.1 GHz
     - 480
     - 50
     - 909 - 480 - 30 = 399
     - 309
   * - Drain
     - 1.0 GHz
     - 550
     - 170
     - 1000 - 550 - 30 = 420
     - 150
   * - Drain
     - 1.1 GHz
     - 520
     - 140
     - 909 - 520 - 30 = 359
     - 89

At 1.1 GHz each side has between 50 and 309 ps in hand. The bank's constraints pick the pair of budgets by
the period that the grade sets.

.. list-table:: Budgets in the bank's functional constraints
   :header-rows: 1

   * - Ports
     - Direction
     - Latest at 1.0 GHz (ps)
     - Latest at 1.1 GHz (ps)
     - Earliest (ps)
   * - ``core_reset``, ``ins_*``, ``stamp_now``, ``cfg_hold``, ``cfg_flush``, ``drn_credit``, ``spare_in``
     - in
     - 500
     - 480
     - 0
   * - ``ins_credit``, ``drn_*``, ``sts_*``, ``spare_out``
     - out
     - 550
     - 520
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 500
     - 454.5
     - 0

The earliest arrival is 0 both ways, so the bank counts on no delay from the top for hold. The top's own clock
to output (55 ps at FF by the same OpenSTA setup) is the margin against skew between the levels. Hold across
the edge is judged in the flat timing of the assembly, where the top balances the arrivals at the bank pins.

The scan ports carry no data while ``scan_en`` is low. They are timed like the other ports, at half the
period, so that the functional mode needs no exception.

Scan shift
----------

``core_clk`` runs at 10 ns in scan shift, and every bank port gets half of it, 5 ns latest and 0 earliest, as
every top port does in the specification's limits.

Check on the synthesized bank
-----------------------------

``make sta-bank`` times the synthesized bank (``VICTIM_ENTRIES`` 24) at SS without wires. Its latest input
path arrives at 538 ps, a clock-gate enable behind ``ins_valid`` with 377 ps of slack, and its latest output
path leaves ``sts_live[5]`` at 206 ps with 214 ps of slack. The budgets are to be checked against the flat
slack of the placed assembly.

Check on the routed assembly
----------------------------

Flat timing of the first routed assembly (the flat timing record) found every port with positive flat slack,
but the top took more than the 550 ps output budget on 45 ports: the ``sts_*`` pulses into the 32-bit event
counters (up to 742 ps), ``ins_credit`` of the upper banks into the credit counters (686 ps), and the last
bank's ``scan_out`` into the top's ``scan_out`` ports, whose own output delay is half the period. The table
above had estimated none of these paths. The budgets stand; the top now registers ``ins_credit`` and
``sts_*`` before its counters, and ends each scan chain on a top flop after the last bank. On the rebuilt
assembly no port exceeds its budget in either mode or corner, and the hand-off package carries these budgets
as a table and as the bank's own constraints.

Release 1.4's layouts were checked at both grades in the release 1.4 run. At each grade flat timing timed
1,348 bank port pins, none over its budget, in either mode or corner. The 32 spare pins are listed apart,
since they are tied or open at the top. The top's share of a path does not depend on the grade, so the same
ports come closest at both:

.. list-table:: Closest ports, functional mode at the slow corner (release 1.4 run)
   :header-rows: 1

   * - Port
     - Top uses (ps)
     - Budget at 1.0 GHz (ps)
     - Budget at 1.1 GHz (ps)
   * - ``u_bank1/scan_out[2]``
     - 408.5
     - 500
     - 454.5
   * - ``u_bank2/drn_valid``
     - 418.1
     - 550
     - 520
   * - ``u_bank1/core_reset``
     - 272.4
     - 500
     - 480

The drain path comes within 102 ps of its budget at 1.1 GHz, where the estimate above left the top 140 ps
in hand, and the inserts stay far inside theirs. The least flat setup slack at any bank port is +241.2 ps at
1.1 GHz (+332.2 ps at 1.0 GHz), and the least flat hold slack +28.9 ps at the fast corner.
