Integration notes
=================

Hailstone-CT is delivered as one hard macro, ``hailstone_ct``, 255.96 x 210.60 um, that holds its four bank
instances. The package of release 1.4 holds the top and the bank, laid out once at 909 ps, with their spare
cells, and serves two speed grades, 1.0 GHz and 1.1 GHz (see Speed grades). The top's outline and its 531
pins, in order, are those of release 1.1, and the bank's, its four spare inputs and four spare outputs
included, those of release 1.3. Two parts of the top are clocked early (see Clocking). This page says what the
shader core's integration needs to place, connect, clock, power and test it. The ports and registers
themselves are in the interface document, and every pin's edge, layer and offset is in the pin plan.

Speed grades
------------

From release 1.4 the table has two speed grades, and one layout of each level serves both. The GDS, LEF,
Liberty, netlists, extractions, pin plan and spare lists are the same for either grade. The grades differ
only in the core clock's period and in what is written for it:

.. list-table::
   :header-rows: 1

   * - Grade
     - Core period
     - Written constraints, both levels
     - Bank budgets
     - Flat timing record
     - Sign-off configurations
   * - 1.0 GHz
     - 1000 ps
     - ``hailstone_ct_func.sdc``, ``hailstone_ct_shift.sdc``, ``hailstone_bank_func.sdc``,
       ``hailstone_bank_shift.sdc``
     - ``hailstone_bank_budgets.csv``
     - ``flat_func_slow.txt``, ``flat_func_fast.txt``, ``flat_shift_slow.txt``, ``flat_shift_fast.txt``
     - ``hailstone_bank``, ``hailstone_ct``
   * - 1.1 GHz
     - 909 ps, written exactly
     - the same names with ``_1100`` before the extension (``hailstone_ct_func_1100.sdc``)
     - ``hailstone_bank_budgets_1100.csv``
     - ``flat_func_slow_1100.txt`` and the other three
     - ``hailstone_bank_1100``, ``hailstone_ct_1100``

At both grades the top's port delays are those of the requirements in ps (400 ps on intake, 450 ps on
``l1_ready``, 500 ps on ``in_ready`` and the L1 requests, 5 ns each way on the register port), and scan
shift runs at 10 ns. The register port's crossings are bounded by one core period of the grade in both
modes. The bank's budgets are 500 ps in and 550 ps out at 1.0 GHz, and 480 ps in and 520 ps out at 1.1 GHz
(Bank port budgets, section Functional mode). A part used at 1.0 GHz is timed with the 1.0 GHz files and a
part at 1.1 GHz with the ``_1100`` files. Both grades were signed off on the same layouts in the release 1.4
run (record Release 1.4), and the README's target tables give its figures for each grade.

Views
-----

``make views`` gathers the hand-off package in ``build/handoff``, and ``make check-package`` times the
package alone, with nothing but its own files and the kit's Liberty, and compares the result with the flat
timing record inside it. The constraints, the bank's budgets and the flat timing record come once for each
grade, as Speed grades lists them, and every other view serves both.

.. list-table::
   :header-rows: 1

   * - View
     - Notes
   * - GDS of the top with its four banks, GDS of the bank
     - The register files are empty cells (the kit's ``fakeregfile_64x64`` has no layout).
   * - LEF abstracts of the top and of the bank
     - The top's supplies are its M9 straps, the bank's its M6 straps.
   * - Liberty of both levels, slow, typical and fast
     - Each written in a session of its own with only its own corner loaded.
   * - Final netlists and SPEF of both levels
     - The bank's SPEF is read once for each instance (``read_spef -path u_bankN``) for flat timing.
   * - Constraints of both levels, ``func`` and ``shift``, for each grade
     - Self-contained plain SDC, in ps and fF, with the grade's period written in (1000 or 909 ps). The mean clock arrivals are resolved into reference pins, and
       every exception keeps its reason. The early group is part of ``core_clk`` (see Constraints below).
   * - The bank's port budgets, for each grade
     - As a table and as the bank's own constraints.
   * - The pin plan
     - The pin plan document, generated from the final layouts.
   * - Flat timing, for each grade
     - Every bank port's budget beside its flat slack, in both modes at the slow and fast corners.
   * - Spare lists of both levels
     - Every spare cell with its island, place, orientation and, for a flop, its clock, generated from the
       final layout and checked there against the placement stage's own record (see Spare cells).
   * - Manifest
     - Every file with its checksum, and the commit that it was built from.

Clocking
--------

``core_clk`` enters on M4 at the lower-left corner of the west edge, 3.2 um above the die's corner, where the
core's trunk ends. Inside the table a trunk of three ``BUFx24`` stations runs up the left margin and along the
channel between the left banks, 233 um in all, to the root of the tree at the centre of the spine (130.7,
108.3 um). From there one balanced tree of buffers no larger than ``BUFx12f`` feeds the four bank clock pins,
each in the middle of its bank's spine edge, and the top's own registers. Inside a bank a second tree takes
about 215 ps at the slow corner. From the corner pin to the furthest register the insertion delay is at most
595 ps, and the registers of both levels lie within 100 ps of each other (see the target table in the README
for the measured figures). ``reg_clk`` enters on the west edge at 103.6 um and has a small tree of its own. It
is asynchronous to ``core_clk``.

Two parts of the top are clocked ahead of the balanced registers, from two tap buffers near the foot of the
spine, so that the intake pins meet hold with few hold buffers (specification, Clocking):

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Tap buffer
     - Ahead of the balanced mean at SS
   * - T0's beat fields
     - 304 (``u_intake.head_lane_valid``, ``head_addr``, ``head_warp``, ``head_beat``, ``head_tag``)
     - ``clock_early_head``
     - 92.3 ps
   * - T1's data registers
     - 536 (every register that ``u_merge.u_data_gate`` clocks)
     - ``clock_early_t1``
     - 47.5 ps

The offsets are the layout flow's estimates at the tree stage of the release 1.4 run. Flat, the skew across
both levels is then 91.6 ps at the slow corner and 65.5 ps at the fast. At the slow corner it runs from
``u_intake.head_addr[194]`` at 422.4 ps to a drain buffer register of the spine at 514.0 ps, which is also the
insertion delay.

The hand-off constraints leave the early branch in ``core_clk``. The port delays count from reference pins
that are resolved among the balanced registers and written out, so the early group moves none of them, and
the constraints hold only SDC commands and time the same in a session of one corner or of several (see
Constraints). The project's own constraints keep the branch as a clock of its own, ``core_clk_early``, for
the sign-off command's restatement of the budgets (specification, Clocking).

Port budgets count from the mean clock arrival at the table's balanced registers, not from the clock pin and
not from the early group. The mean arrivals from the corner pin, which the hand-off constraints resolve at the
slow and fast corners, are the same at both grades:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, release 1.3
     - ``core_clk``, release 1.4 (4,183 registers)
     - ``reg_clk``, release 1.3
     - ``reg_clk``, release 1.4 (56 registers)
   * - slow (SS, 0.63 V, 100 C)
     - 497.6 ps
     - 500.0 ps
     - 57.2 ps
     - 90.7 ps
   * - fast (FF)
     - 295.3 ps
     - 298.5 ps
     - 30.8 ps
     - 50.4 ps

The neighbours of release 1.3 keep their clocking. The mean of ``core_clk`` moved by +2.4 ps at the slow
corner and +3.2 ps at the fast, within the 5 ps that release 1.4 allows it. The early group's 840 registers
are not counted in the mean, and the spare flops are. ``make mean-arrival`` measures the same mean flat,
midway between early and late, with both levels' extractions, and holds it within 5 ps of release 1.3's by
the same measure: 500.2 ps against 497.8 ps at the slow corner and 308.2 ps against 303.6 ps at the fast in the
release 1.4 run, +2.4 and +4.6 ps, and 493.7 ps and 303.2 ps on the repaired layouts, -4.1 and -0.4 ps
(record Repair of the drain wait and the resets). The top's routed repair chooses the threshold flavour of
the trunk's buffers to hold the mean there (two RVT and one LVT of three in release 1.4, all five LVT on the
repaired layouts), since the tree below the root moves it by 10 to 30 ps from one placement to the next
(specification, Release 1.4).

The mean of ``reg_clk`` is 33.5 ps later than release 1.3's at the slow corner and 19.6 ps at the fast.
The register port's budgets are 5 ns each way, so this leaves its timing far inside them, but a neighbour
that is clocked to the published figure should take the new one.

Release 1.3's mean of ``core_clk`` was about 27 ps later than release 1.2's (470.2 ps at the slow corner). Of
that, about 7 ps came from the top's final extraction being sign-off's, and about 20 ps from a tree with one
more buffer below its fourth level (record Clock tree: gated leaves and the mean clock arrival at 1.1 GHz,
section Release 1.3's mean against release 1.2's).

The address unit's registers that drive ``in_*`` and take ``in_ready``, and the L1's registers on ``l1_*``,
must be clocked with that latency from the point where ``core_clk`` enters the table, at each corner, within
the core's own skew. The budgets then hold as the specification gives them: 400 ps of input delay on intake,
450 ps on ``l1_ready``, 500 ps of output delay on ``in_ready`` and the L1 requests, and 5 ns each way on the
register port. A neighbour that drives the table and is clocked earlier than the mean gains that difference
for its path into the table and loses as much of the hold margin. The input paths were closed for hold with
a minimum input delay of 0 ps from the mean arrival, so an outside register clocked earlier than the mean by
more than its own clock-to-output delay puts hold at the intake at risk. A neighbour that takes the table's
outputs and is clocked later than the mean gains setup time by as much.

The hand-off constraints name, for each clock, the register whose arrival is nearest the mean at both corners
as the reference pin of every port delay, so that a timer without the sign-off command's ``at_mean_arrival``
counts the budgets as sign-off does. At the top these are registers of the top itself, which the top's netlist
holds whether the banks are read as netlists or as their timing views. In release 1.4's functional constraints
of both grades the reference of ``core_clk`` is ``spine[3].u_drain_buffer.entries[4].value[89]$_DFF_P_/CLK``,
a balanced register, and that of ``reg_clk`` is ``u_reg_front.reg_rdata[1]$_DFFE_PP_/CLK``. In release 1.3 the
reference of ``core_clk`` was ``spine[0].u_drain_buffer.entries[1].value[15]$_DFF_P_/CLK``, in release 1.2
``spine[1].u_drain_buffer.entries[1].value[9]$_DFF_P_/CLK``, and in release 1.1
``u_steer.banks[2].line[30]$_DFF_P_/CLK``. The ``shift`` constraints hold ``scan_en`` at 1.
OpenSTA then passes no clock edge through a clock gate whose test enable is held at 1 and leaves the flops
behind it untimed, so the package's own check, like the flat timing, moves that case analysis to the ``SE``
pin of every scan flop and leaves ``scan_en`` free.

Power
-----

The table has one supply pair, ``VDD`` (0.7 V nominal) and ``VSS``. M8 and M9 carry power only and belong to
the top. The core's bump array feeds them at a 40 um pitch for each supply, the two supplies offset by 20 um
in both directions: ``VDD`` bumps at x = 10 + 40i and y = 10 + 40j um (seven columns, five rows) and
``VSS`` bumps at x = 30 + 40i and y = 30 + 40j um (six columns, five rows), measured from the die's lower-left
corner. Under each bump column lie three M9 straps, 1.92 um wide at a 4 um pitch, and each strap is a pin and
a feed point at every bump of its supply: 105 feed points for ``VDD`` and 90 for ``VSS``. The chip's bump
plan must keep this pitch and these offsets, or the grid must be built again.

The static IR drop limit is 3% per rail from the bumps to any cell, of which 1% is the top's, from the bumps
to a bank's power pins or a top cell, and 2% the bank's own. The bank receives power only through its M6
straps, which the top's M7 straps cross. Both levels' drops are computed with 3 mW counted for each register
file on top of its own Liberty power, which makes the figures pessimistic.

Register files
--------------

The bank's three ``fakeregfile_64x64`` register files have a typical timing view only. Sign-off derates it by
10%, and the bank's layout was closed with the kit's own slow-to-typical ratios on top (1.549 on delays and
1.572 on setup checks). The project's register file corner check times the routed bank with those ratios at
each grade's period, and in the release 1.4 run every class of register file path met both (worst +43.0 ps at
1.1 GHz and +134.0 ps at 1.0 GHz, read data into ``u_signatures.valid``). The register file's slow view must
then stay within these bounds:

.. list-table:: Slow view that release 1.4's bank meets (release 1.4 run)
   :header-rows: 1

   * - Figure of the slow view, SS, 0.63 V, 100 C
     - For 1.1 GHz
     - For 1.0 GHz
   * - Clock to ``rdata_out``, before the 5% derate
     - at most 362.7 ps
     - at most 449.3 ps
   * - Setup on every input, as timed
     - at most 131.5 ps
     - at most 222.5 ps
   * - Hold on every input at FF, as timed
     - at most 78.4 ps
     - at most 78.4 ps

The 1.1 GHz column is the bound for a part sold at that grade, and it is 29 ps tighter on clock to output than
the 392 ps that release 1.3's bank needed at 1.0 GHz. A register file that is slower than this needs the bank
to be closed again. These bounds are estimates from the typical view (see the register file corners record).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins, and each is synchronized by two
flops in its own clock domain on assertion as well as release. Each reset therefore takes effect on the third
rising edge of its clock after its pin falls, or the fourth when the fall meets the setup window of the first.
Either may be asserted at any time, independently, and must be held low for at least three rising edges of
its own clock with the clock running. ``reg_rst_n`` is also synchronized into ``core_clk`` for the core side
of the register handshake, so ``core_clk`` must run while ``reg_rst_n`` is released.

A core reset alone empties the table, drops every line in flight with no L1 request after it, returns every
bank's insert credits to 32 and the registers to their reset values. While the core domain is in reset,
``in_ready`` and ``l1_valid`` are low, and ``in_ready`` rises no later than the sixth ``core_clk`` edge
after ``core_rst_n`` rises. A register request that is open across a core reset gets its ``reg_ack`` once
the core side is out of reset. A register reset alone returns the register front end to idle with
``reg_ack`` low, and keeps every register, the table's lines and the credits. The interface document gives
the details.

Address unit rules
------------------

A beat must be held stable while ``in_valid`` is high and ``in_ready`` low. A pair of warp ID and instruction
tag must not be reused until every lane accepted with it has appeared in an L1 request (offered on
``l1_valid``, taken or not).

Scan
----

There are nine chains, all shifted with ``scan_en`` high, at up to 100 MHz on ``core_clk`` and ``reg_clk``.
Scan flops are ``SDFHx1``, and at the top some are ``SDFHx2`` to ``SDFHx4``. All of them have only an
inverted output, so a chain inverts at every flop. The reset synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in[k]`` to ``scan_out[k]``
     - Flops
   * - 0 to 7
     - ``core_clk``
     - the top's own segment, then chain *k* of ``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3``, then
       one top flop
     - 5,432 in chain 0 and 5,437 in the others: 623 or 624 top flops, 1,202 or 1,203 in each bank,
       and the tail flop
   * - 8
     - ``reg_clk``
     - the register front end's flops
     - 51

Inside every segment the flops are ordered by the clock leaf or clock gate that drives them, from just below
the mean clock arrival down to the earliest, then from the latest down to just above the mean, so that few
shift paths need hold buffers. Each part of the early group counts as one such group, so it lies in one run
of the chains that pass the intake. The exact order comes from the final netlists, and ``make check-scan``
traces it and shifts a pattern through every chain on the routed netlists of both levels.

In the ``func`` mode ``scan_en`` is held low by case analysis, and in ``shift`` it is held high. It is a
static test-mode signal: it must settle before the first shift edge and after the last one, and the
constraints give it 5 ns of input delay in ``shift``, half the shift period. Inside the table ``scan_en``
drives a buffer tree of its own to every scan flop and clock gate. The scan ports are timed at half the
period of their chain's clock in both modes, so the tester's timing must keep within that.

Spare cells
-----------

Both levels carry islands of spare cells, so that a fix after tape-out can be made in the metal layers
alone (specification, Spare cells). An island takes two rows, about 3.7 x 0.54 um, and holds 15 cells: two
``INVx2``, a ``BUFx2``, two ``NAND2x2``, two ``NOR2x2``, an ``AOI22x1``, an ``OAI22x1``, an ``AO22x2``, an
``XOR2x2``, an ``XNOR2x2`` and an ``SDFHx1``, with a ``TIEHIx1`` and a ``TIELOx1`` that hold every spare
input. Spare outputs have no net. Island *kk* names its cells ``spare_<kk>_<kind>_<n>``, and every spare is
placed fixed. The spare lists in the package give each cell's island, place, orientation and clock.

.. list-table:: Islands (``make check-spares`` in the release 1.4 run)
   :header-rows: 1

   * - Level
     - Grid
     - Spares
     - Farthest cell from an island
   * - Bank
     - 4 x 4 over the logic area east of the register files' halos (96.9 x 96.7 um), pitch 24.2 um
     - 16 islands, 240 cells, 0.96% of the bank's 25,063 placed cells
     - 22.0 um
   * - Top, spine
     - two columns of six over the spine's full height, pitches 16.7 and 34.9 um
     - 12 islands
     - 23.6 um
   * - Top, register front and left channel
     - three along the lower half of the left channel, 35.5 um apart, the one at the mouth on ``reg_clk``
     - 3 islands
     - 20.4 um
   * - Top, intake foot
     - reached by the spine's lowest row
     - none of its own
     - 24.5 um
   * - Top in all
     -
     - 15 islands, 225 cells, 1.07% of the top's 21,083 placed cells
     -

Reach is the Manhattan distance from a cell's centre to an island's cells, and every cell of the logic area
lies within 25 um of an island, so a new net of a fix stays within about 50 um of wire. The top's margin
strips (5.40 um on the left, 6.48 um at the bottom) hold only the clock trunk and port buffers and have no
island. Their 527 and 267 cells lie up to 124.9 and 81.9 um from one, out of a fix's reach. Cell counts
here and in the README keep the spares apart from the design's cells.

Each spare flop is an ordinary balanced leaf of the clock around it, ``core_clk`` everywhere but the
register front's island, whose flop is on ``reg_clk``. None hangs on an early tap or a clock gate. Their
clock pins drew about 0.095 mW in all at TT in release 1.3 (an estimate). The spare flops are in no scan chain, so a fix
that uses one loses that bit's scan coverage, and the fix's record must say so.

Spare pins of the bank
~~~~~~~~~~~~~~~~~~~~~~

A fix in a bank's behaviour usually needs a signal from the top, where the registers and most control sit.
The bank therefore has four spare inputs and four spare outputs on its east edge on M4 (specification, Bank
ports and Floorplan). ``spare_in[1:0]`` and ``spare_out[1:0]`` follow the insert group at 46.188 to 46.908
um, above ``scan_in[7]`` and 1.97 um below ``core_clk``, and ``spare_in[3:2]`` and ``spare_out[3:2]`` follow
the drain group at 96.108 to 97.116 um, above ``drn_stamp[11]``. The pin plan lists each one. Every other pin
keeps release 1.0's place, layer and order, so both orientations still meet the spine as before.

Inside the bank the spare inputs are read by nothing and the spare outputs are low. At the top each of the
16 spare inputs is held low by a tie cell of its own, so that no gate input floats and a fix can cut one tie
and wire a top signal to that pin in metal. The spare outputs are left open, since nothing at the top reads
them yet. Flat timing lists these pins as having no path.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix to a released layout goes through the metal-only stage of the ECO flow (record Metal-only trials of
release 1.3). The fix is written as a short description of gate statements. Each names a spare kind, its
inputs and the pin that its output takes over, by register pins, ports and other new gates, never by net
names, which change between builds. The stage gives each gate the nearest free spare of its kind within 50
um of every net it joins, and records the allocation. It adds, moves, resizes and removes no cell and runs
no repair, and it stops if any cell's master, place, orientation or status differs from the start. A hold pad
is a spare buffer written into the fix. The touched nets' wires are removed and routed again from
incremental global routes.

The result must pass the sign-off command's frozen check against the released layout, with
``base_layers``, ``pins``, ``pin_order`` and ``outline`` kept, and the routed netlist must be proved
equivalent to the RTL with the fix's patch applied. The trials did this with one fix at each level (a reset
value of HOLD at the top, an extra term in the bank's flush enable from ``spare_in[1]``), and both passed on
release 1.3's layouts, on release 1.4's in the release 1.4 run and on the repaired layouts. On release 1.4's
the fixed paths kept at least +99.1 ps of setup at SS at 909 ps and +11.5 ps of hold at FF. On the repaired
layouts they keep at least +101.8 ps of setup, but the bank's fixed path misses hold at FF by 1.8 ps with
its pad, so a fix there needs a second spare buffer.

One spare gate with its wire adds 51 to 67 ps at SS in release 1.3's trials and 55 to 75 ps in release
1.4's (``AO22x2``, 21 to 35 ps at FF), and a spare buffer about 31 ps. The cell's own delay dominates, and
the wire adds at most a few ps. A path can take a gate of a fix only when its setup slack covers that. A
spare input pin fed straight into a spare gate missed hold at FF by 6.8 ps in the bank's first trial,
because the pin has no input buffer, and needed a spare buffer as a pad.

At 1.0 GHz the repaired layouts keep at least +128.8 ps of setup flat, room for one gate on every path. At
1.1 GHz a metal-only fix can touch only a path whose setup slack exceeds one spare gate with its wire.
``make reserve`` counts the end points by setup slack at SS at 909 ps, with more than 67 ps taken as room for
one gate. Run on the repaired layouts (record Repair of the drain wait and the resets), it counted:

.. list-table::
   :header-rows: 1

   * - Setup slack at SS, 1.1 GHz
     - Bank alone
     - Top alone
     - Flat
   * - 20 to 40 ps
     - 0
     - 0
     - 0
   * - 40 to 67 ps
     - 2
     - 17
     - 25
   * - 67 to 100 ps
     - 119
     - 115
     - 591
   * - more than 100 ps
     - 19,969
     - 10,964
     - 89,492
   * - more than 67 ps, of all timed end points
     - 20,088 of 20,090 (100.0%)
     - 11,079 of 11,096 (99.8%)
     - 90,083 of 90,108 (100.0%)

No end point has less than 40 ps. The 25 flat end points with 67 ps or less, 2 in the bank alone and 17 at
the top alone, cannot take a spare gate at 1.1 GHz. One AO22 of release 1.4's top trial took 75.4 ps, so an
end point between 67 and 76 ps may not fit one either.

Constraints
-----------

The written constraints in the package are plain SDC. They hold no session test, and the early group is
part of ``core_clk``, with each port delay's reference pin resolved, so they time the same in sessions of one
corner and of several (record Comparison of the flow's timing and sign-off's on the early group's paths,
section Fix). The project's own constraints keep ``core_clk_early`` as a clock of its own, since there the
port delays count from the mean of the balanced registers, and the flow gives the group back to ``core_clk``
where it loads several corners together. ``make check-sdc-plain`` checks the written text, and
``make check-package`` times the top with its corners together and alone.

Known limits
------------

- Every slack, power and IR figure rests on the register files' typical-only views, so all of them are
  estimates. The requirement on their slow view is given above.
- The register files' power is counted twice over in effect: 3 mW each on top of their Liberty power, which
  is most of a bank's 29.7 mW. Real IR drop and power should be lower.
- Hold at the fast corner is about 10 ps. The top's sign-off and flat timing read +10.2 ps at worst, at
  ``u_steer.banks[0].signature[4]``, and the written constraints, timed on the top with the banks' views,
  read +8.7 ps at the intake register ``u_intake.head_addr[96]``. The intake paths were closed with a minimum
  input delay of 0 ps from the mean arrival, so an address unit register clocked earlier than the mean
  reduces this slack. The bank's sign-off reads +8.0 ps at its insert inputs. All of these are at both grades.
- The early group runs up to about 92 ps ahead of the balanced registers at the slow corner, and it sets the
  skew across both levels (91.6 ps against the limit of 100 ps). In the written constraints the group is part
  of ``core_clk`` (see Constraints), so a session of several corners times it as one of each corner does.
- At 1.1 GHz, 352 flat end points have too little setup slack for a spare gate (see Metal-only fixes).
- Crosstalk is not analysed. The layout tool's own crosstalk cures run at every stage of the top's layout,
  whose electrical repair leaves about 4,000 cells, mostly on long nets of the spine, but sign-off does not judge
  noise.
- The register files have no layout, so the GDS has empty cells in their place, and the DRC and LVS
  figures exclude their inside.
