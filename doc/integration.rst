Integration notes
=================

Hailstone-CT is delivered as one hard macro, ``hailstone_ct``, 255.96 x 210.60 um, that holds its four bank
instances. The package of release 1.2 holds the top as the layout flow builds it from release 1.1's sources,
with the four banks as released in 1.0. Its outline and pins, in order, are those of releases 1.0 and 1.1. Its
clock tree is new, built from smaller buffers and with two parts of the top clocked early (see Clocking). This
page says what the shader core's integration needs to place, connect, clock, power and test it. The ports and
registers themselves are in the interface document, and every pin's edge, layer and offset is in the pin plan.

Views
-----

``make views`` gathers the hand-off package in ``build/handoff``, and ``make check-package`` times the
package alone, with nothing but its own files and the kit's Liberty, and compares the result with the flat
timing record inside it.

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
   * - Constraints of both levels, ``func`` and ``shift``
     - Self-contained, in ps and fF. The mean clock arrivals are resolved into reference pins, and every
       exception keeps its reason. The top's constraints declare the early group's clock, ``core_clk_early``.
   * - The bank's port budgets
     - As a table and as the bank's own constraints.
   * - The pin plan
     - The pin plan document, generated from the final layouts.
   * - Flat timing
     - Every bank port's budget beside its flat slack, in both modes at the slow and fast corners.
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
     - 87.3 ps
   * - T1's data registers
     - 536 (every register that ``u_merge.u_data_gate`` clocks)
     - ``clock_early_t1``
     - 45.8 ps

The offsets are the layout flow's estimates. With them the skew across both levels is 92.2 ps at the slow
corner and 68.8 ps at the fast. At the slow corner it runs from ``u_intake.head_addr[277]`` at 392.2 ps to
the write clock of a register file in ``u_bank3`` at 484.4 ps, which is also the insertion delay.

The hand-off constraints declare the early branch as a generated clock, ``core_clk_early`` (``core_clk``
divided by 1), at the tap buffers' outputs ``clock_early_head/Y`` and ``clock_early_t1/Y``. It is a clock of
its own so that the mean arrival of ``core_clk``, from which the port delays count, is that of the balanced
registers alone. In a timing session with more than one corner the timer would give the generated clock one
corner's latency at every corner, so the constraints delete ``core_clk_early`` in such a session, after the
reference pin is chosen, and the branch is then timed as part of ``core_clk``. Both forms time every path the
same in a session of one corner. A timer that reads the constraints must therefore define its corners before
it reads them.

Port budgets count from the mean clock arrival at the table's balanced registers, not from the clock pin and
not from the early group. The mean arrivals from the corner pin, which the hand-off constraints of release
1.2 resolve at the slow and fast corners, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival of ``core_clk`` (4,169 registers)
     - Mean arrival of ``reg_clk`` (55 registers)
   * - slow (SS, 0.63 V, 100 C)
     - 470.2 ps
     - 55.2 ps
   * - fast (FF)
     - 281.6 ps
     - 29.7 ps

The mean of ``core_clk`` is about 20 ps later than release 1.1's (450.3 ps at the slow corner and 271.0 ps at
the fast, over 5,009 registers, from its hand-off constraints rebuilt from commit 358474e), because release
1.2's tree is built from smaller buffers. The early group's 840 registers are not counted in it.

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
holds whether the banks are read as netlists or as their timing views. In release 1.2's functional constraints
the reference of ``core_clk`` is ``spine[1].u_drain_buffer.entries[1].value[9]$_DFF_P_/CLK``, a balanced
register, and that of ``reg_clk`` is ``u_register_reset.reset$_DFF_PN1_/CLK``. In release 1.1 the reference of
``core_clk`` was ``u_steer.banks[2].line[30]$_DFF_P_/CLK``. The ``shift`` constraints hold ``scan_en`` at 1.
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
1.572 on setup checks). With the routed bank, setup at SS, 0.63 V, 100 C holds if the register file's slow
view gives at most 392 ps from clock to ``rdata_out`` at loads up to 14 fF and at most 138 ps of setup on
every input, and hold at FF holds with at most 73 ps of hold on every input. A register file that is
slower than this needs the bank to be closed again. These bounds are estimates from the typical view (see
the register file corners record).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins, and each is synchronized by two
flops in its own clock domain. Either may be asserted at any time, independently, and must be held low for
at least three rising edges of its own clock with the clock running. ``reg_rst_n`` is also synchronized into
``core_clk`` for the core side of the register handshake, so ``core_clk`` must run while ``reg_rst_n`` is
released.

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
tag must not be reused until every lane accepted with it has appeared in an L1 request.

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

Known limits
------------

- Every slack, power and IR figure rests on the register files' typical-only views, so all of them are
  estimates. The requirement on their slow view is given above.
- The register files' power is counted twice over in effect: 3 mW each on top of their Liberty power, which
  is most of a bank's 29.7 mW. Real IR drop and power should be lower.
- Hold at the fast corner is thin at the intake pins. The top's sign-off reads +6.7 ps from ``in_addr[194]``
  to ``u_intake.head_addr[194]``, and flat timing +8.5 ps at ``u_intake.head_addr[77]``, under the layout's
  repair margin of 10 ps. These paths were closed with a minimum input delay of 0 ps from the mean arrival,
  so an address unit register clocked earlier than the mean reduces this slack. The banks keep +11.2 ps.
- The early group runs up to about 87 ps ahead of the balanced registers at the slow corner, and it sets the
  skew across both levels (92.2 ps against the limit of 100 ps). A timer that keeps ``core_clk_early`` in a
  session of several corners gives it one corner's latency at all of them.
- Crosstalk is not analysed. The layout tool's own crosstalk cures run at every stage of the top's layout,
  whose electrical repair leaves 4,011 cells, mostly on long nets of the spine, but sign-off does not judge
  noise.
- The register files have no layout, so the GDS has empty cells in their place, and the DRC and LVS
  figures exclude their inside.
