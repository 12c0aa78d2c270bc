Design review
=============

The plan was reviewed against the requirements before design work started, in passes that worked concrete
cases through it and reported only faults that they could show. A second set of cases came later from reading
the revised plan. Every finding that held is listed here with the fix that the specification now carries and
the test or run that covers it. Bench runs are named by their ``+test=`` argument. Since the divergent run
was added, ``broadcast`` and ``flush`` run in turn in one run, ``+test=broadcast,flush``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four-line beats that an instruction's four beats share need 1.25 reads per cycle from one read port,
       so intake settles at 0.8 beats per cycle.
     - high
     - Signatures in flops, so a new line is placed without a read unless its signature matches a way held
       in its bucket. Reads exceed inserts only by such aliases, and drains take the read slots that inserts
       leave free.
     - ``test=workload`` (``beats_per_cycle`` at least 0.99)
   * - R2
     - Two eight-line beats accepted back to back put the second beat's last line in the queue 13 cycles
       after acceptance, and a wait for credits had no bound.
     - high
     - Five cycles to the queue, ``in_ready`` dropped after a multi-pass beat, credits for two worst-case
       beats before acceptance (5 + 3 + 3 = 11).
     - ``test=multipass``, and the latency checker on every beat of every run
   * - R3
     - A line spilled to a victim entry in P1 is missed by the next insert of its key in P0, which takes a
       second entry, so the line reaches the L1 twice.
     - high
     - Every insert searches the victim buffer, corrected by the previous P1. A victim hit wins over a free
       way, and victim drains pass through P1.
     - ``test=victim``, the pipeline model
   * - R4
     - A core reset during a multi-pass beat leaves the closed clock gate's stage valid, and lines from before
       the reset reach the emptied bank.
     - high
     - The clock-gate wrapper forces its enable while reset is asserted.
     - ``test=core_reset``, the four-state reset check
   * - R5
     - With ``reg_req`` synchronized straight into the core, a write issued during a register reset is
       still done, and a core reset can cut ``reg_ack`` short.
     - high
     - A front end in the ``reg_clk`` domain with its own request, acknowledge and read-data flops.
     - ``test=core_reset`` and ``test=reg_reset``
   * - R6
     - Two-entry drain buffers in a four-cycle credit loop let one bank drain only every other cycle, and
       lines of different banks left out of stamp order.
     - high
     - Six-entry drain buffers, each bank's oldest stamp reported, and the L1 stage sends the oldest line
       only.
     - ``test=flush`` (one bank at one line per cycle), the order check in every run
   * - R7
     - A 4,000-cycle L1 stall wraps the 12-bit stamp, and a held head looks young again.
     - medium
     - The stamp counter stops while the L1 stage holds a refused line (and steps once per pass).
     - ``test=l1_stall``
   * - R8
     - With a full victim buffer, a second overflow arrives while the first sits in the only retry register.
     - medium
     - A queue entry leaves only when P1 commits it, so the queue head is the retry. The op behind an
       overflow is squashed and replayed, and a line takes its stamp when its pass is steered.
     - ``test=overflow``
   * - R9
     - Twenty-four warps that load one line all fall into one bucket and overflow.
     - medium
     - The bucket folds warp ID and instruction tag in with the line tag.
     - ``test=broadcast`` (OVERFLOWS stays 0)
   * - R10
     - The first bank outline was off the row grid, the SRAMs had no halos, scan flops were left out of the
       area and the die had no margin for the clock trunk.
     - medium
     - Dimensions in row pairs, SRAM halos, the outline sized with scan flops, margin strips on the left and
       bottom.
     - The floorplan check in CI, insertion delay after the clock tree
   * - R11
     - An insert hitting a way while that way drains loses its lanes. The kit's SRAM model ORs writes, so a
       reused way keeps old lanes.
     - medium
     - The drain takes the forwarded words, the same-location drain hold, and the project's own SRAM model
       with the LEF's pins and masked writes.
     - ``test=same_way``
   * - R12
     - A warp that reuses an instruction tag while lines of the earlier instruction are held merges the two.
     - low
     - The interface states when a pair is free, which the address unit sees from the L1 requests.
     - The bench's reuse assertion, seen to fire on a deliberate reuse

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A victim entry's ticket drains in the same cycle as an insert that hits it, so the insert's lanes are
       ORed into an entry that is being sent and cleared.
     - high
     - The arbiter holds the drain for a cycle when the insert beside it may merge into the same location.
     - ``test=victim`` (the insert swept across the drain in all four banks at once), the pipeline model
   * - S3
     - During an L1 stall, lines allocated early and late share one stamp, and the bank-index tie lets the
       later ones leave first.
     - high
     - The stamp is taken when the pass is steered and carried in the slot, and the counter steps once per
       pass during a stall.
     - ``test=l1_stall``, the order check in every run
   * - S4
     - A core reset right after the core side acknowledged a read clears the read data while the front end's
       synchronizer still carries the acknowledge, so ``reg_ack`` comes with zero data.
     - high
     - The core side's acknowledge and read-data flops are reset by the register reset synchronized into
       ``core_clk``. A core reset only stops new service.
     - ``test=core_reset`` and ``test=reg_reset``
   * - S5
     - Clearing FLUSH (or raising HOLD) leaves older lines held in one bank while a younger buffered line
       from another bank goes out.
     - medium
     - Each bank reports its oldest unsent line, held or not, and the L1 stage waits for it.
     - ``test=flush``, the messages model

The second review also argued that the clock insertion budget leaves too little time for the 500 ps output
delays. That case does not hold here, because the port budgets count from the mean clock arrival at the
registers, as the sign-off timing check applies them. The port flops sit at the mean arrival and have 470 ps
for clock to output and the port buffer. The integration notes say how the outside registers are clocked to
match.

Found by the protocol models and the testbench
----------------------------------------------

Later work changed the plan twice, and each change went through the same kind of case. The models are
described in Bank protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - During a long L1 stall, passes that only merge advance the stamp counter without taking room, about
       2,400 in one stall against the 2,047 that a 12-bit compare allows, so a held line looks young again.
     - high
     - ``in_ready`` is low while the oldest live line is 1024 or more steps old.
     - The messages model (faults 4 and 22), ``test=l1_stall``
   * - M2
     - A bank that reports only its placed lines lets a line of another bank leave before an older insert
       that is still in the first bank's queue.
     - medium
     - The bank's oldest-line report also covers its oldest uncommitted insert.
     - The messages model (fault 5), the order check in every run

Review of the credit and status registers
-----------------------------------------

Registering the banks' ``ins_credit`` and ``sts_*`` at the top after the RTL freeze changed the credit loop,
so the changed plan went through a pass of its own, which read only the requirements and the specification
and worked cases through them cycle by cycle: the credit loop and ``in_ready`` at one beat per cycle with one,
two, three, four and eight lines per bank per beat, four-pass beats back to back, reset entry and release with
pulses in flight, and a counter or LIVE read right after events. All of them held. A small cycle model of the
admission rule, outside the repository, kept one beat per cycle with up to six more registers in the loop and
fell to 0.95 with seven. The pass found three faults of wording, none of behaviour:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The queue-depth sum in Insert credits counted ten lines in the loop and one unsteered line; worked edge
       by edge the loop holds eight and the rule subtracts two (T1's pass and the merged head), so 26 credits
       are needed, with six to spare.
     - low
     - Insert credits now derives the loop edge by edge.
     - ``test=workload`` (one beat per cycle)
   * - C2
     - The plan did not say which reset holds the new registers, nor that their margin rests on the minimum
       reset of three edges.
     - low
     - Bank partition names the top's core reset register and the three-edge minimum.
     - ``test=core_reset`` (core resets in mid traffic, then each bank's exact credit count, also after two
       resets with lines in flight in every bank)
   * - C3
     - The RTL comment on the new registers pointed at a section that does not exist.
     - low
     - The comment is a plain label.
     - none needed

Not worked in this pass: where the placer puts the new registers (the flat timing record gives their paths)
and the insert cycles lost when a drain wins the read port, which this change does not touch.

Review of release 1.1
---------------------

Release 1.1 changes only the bucket and signature folds (specification, Release 1.1). Before the patch was
written, the folds' bit matrices for one warp and tag were checked for rank, with the bank fold beside them.
The banks take bucket and signature as inputs, so their ports, the pipeline, the credit loop and every timing
budget are unchanged. The table lists the finding that led to the change, and one of the bench that came with
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The bucket fold XORs the same bit pairs of the line tag as the bank fold. For warp 0 and tag 0 the
       line tags of bank 0 fall into 16 of its 64 buckets, and their signatures into 64 of 256 values, so a
       bank's two ways per bucket fill four times as fast under a divergent load as 64 buckets would allow.
     - medium
     - Release 1.1's folds rotate each group of the key and put a line-tag bit in its top bit, so that bank,
       bucket and signature are 16 independent bits of the line tag.
     - ``test=divergent`` (``fold_buckets_reached`` 64 in every bank, a drain timed behind keys of equal
       signatures), ``make fold-check`` (64 of 64 buckets and 256 of 256 signatures per bank); the bench fails
       on each fold mutant of the top's sign-off, and ``make fold-check-bad`` sees the fold check fail on them
   * - F2
     - A credit counter that a core reset leaves alone is caught only in a bank that had lines in flight at
       the reset.
     - low
     - None needed in the design. The bench resets the core twice behind a burst with lines in flight in every
       bank.
     - ``test=core_reset``, which fails in all four banks on a counter that only the first reset sets

Review of release 1.2
---------------------

Release 1.2 changes no RTL and no bank. It changes the top's clock structure: T0's beat fields and T1's data
registers are clocked early from taps of the tree, with the early branch as a clock of its own in the
constraints (specification, Clocking). The changed plan went through the same kind of case, worked on the
counts of the diagnosis (record Diagnosis of the top's intake hold, T0's paths and the crosstalk cures) and on
the runs of the record Attempts of release 1.2. The table lists what held, each with the run or check that
shows it. Release 1.2's figures in the last column are those of its final layout (run a23), after the flow's
later changes for power (specification, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An offset on T0 alone moves the intake's hold need onto T0's paths into T1. T0 meets T1's copies with
       a median of 55 ps of hold at the fast corner, and the rest of T1 with 45 ps at worst. With T0 and only
       the copies early, 283 hold buffers went to T0's paths into the rest of T1 (run a6, 935 hold buffers).
     - medium
     - Every data register of T1 joins the group, at a smaller offset than T0 (45.8 against 87.3 ps at SS),
       so that T0 to T1 and T1 to the steer stage each take part of the intake's need.
     - The count of the group's paths on the tree before repair (``make top-diagnosis``), run a7 against a6
       (859 hold buffers), and the cell origins of release 1.2: 126 hold buffers, 12 of them on the intake
       pins and 34 from T0 to T1's copies
   * - P2
     - Scan chains stitched by location put the early group's flops among balanced ones, so the offset of
       up to 88 ps would fall on every shift path from an early flop to a balanced one, and each would need
       hold buffers.
     - medium
     - The scan re-order after the tree takes each early part as one clock group, so each part lies in one
       run of the chains that pass the intake and the offset falls on one step of each run.
     - ``make check-scan`` (shift through every chain), shift hold at FF in flat timing (+10.1 ps), and the
       hold buffers on scan inputs at the top, 21 (49 in release 1.1)
   * - P3
     - The common-path credit below a tap is lost, not gained. A path that leaves the group has no clock path
       in common with its capture register below the tap, so it loses the offset and also the derates'
       pessimism on the part of the tree below the tap.
     - medium
     - The offsets are graded within the hold that each boundary's paths have. Hold repair runs on global
       routes with the taps in place, at its margin of 10 ps, and again on the routed top's extracted wires
       with the tree locked.
     - The diagnosis's counts against the routed hold slack, which is least on an intake path: +6.7 ps in the
       top's sign-off (``in_addr[194]`` to ``u_intake.head_addr[194]``) and +8.5 ps flat at FF
       (``u_intake.head_addr[77]``), against the repair margin of 10 ps
   * - P4
     - With the group in ``core_clk``, the mean arrival from which every port delay counts moves by the
       group's share, and the reference pin with it. Sign-off restates port budgets against that mean with a
       tolerance of 1% of it, and the group's share (about 3 ps at FF in run a2, against 3.4 ps of
       tolerance) bounded the offsets to about half of the intake's need.
     - high
     - The early branch is a generated clock of its own, ``core_clk_early``, at the tap buffers' outputs, so
       that the mean of ``core_clk`` and its reference pin are chosen among the balanced registers. It is
       deleted in sessions of several corners, once the reference pin is chosen, where the timer would give
       it one corner's latency at all of them.
     - The reference pin of the hand-off constraints and its arrival. Release 1.2's is
       ``spine[1].u_drain_buffer.entries[1].value[9]$_DFF_P_/CLK``, at 470.2 ps at SS and 281.6 ps at FF,
       the mean of the 4,169 balanced registers. Release 1.1's, rebuilt from commit 358474e, is
       ``u_steer.banks[2].line[30]$_DFF_P_/CLK``, at the mean of 5,009 registers (450.3 and 271.0 ps). The
       reference is still a balanced register, and it arrives 20 ps later because release 1.2's tree uses
       smaller buffers (insertion delay 484.4 against 463.0 ps). The bank budgets are unchanged, and flat
       timing finds 0 of 1,348 bank ports over budget. Both forms of the constraints time every path the same
       in a session of one corner, to 0.1 ps on run a2's tree
   * - P5
     - Pin assignment cannot remove a crosstalk cure. In the diagnosis (run a0), 389 of the 3,073 cured nets
       at global route met a bank pin, and they were cured for their run in the spine and for their drivers,
       mostly the bank's own output buffers and single inverters. Nine in ten cured nets met no bank pin at
       all. The final layout has 3,267 cured nets at global route.
     - low
     - None in the pins, which stay release 1.1's. The cures stay on at every stage, the placer keeps none of
       its own buffers, and repair may size scan flops within their family, so that long nets are driven by
       cells that the cure accepts or buffers once.
     - The cures net by net (``make top-diagnosis``), ``make pins-same``

Release 1.3
-----------

Release 1.3 lays spare cells into both levels, adds four spare inputs and four spare outputs to the bank,
and makes the written constraints plain SDC (specification, Spare cells and Release 1.3). The plan's changes
went through the same kind of review, with cases worked on release 1.2's layouts and on fixes worked out on
paper. Each finding below names the run or check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Release 1.1's ECO flow places the new gates of a fix as new instances, adds tap buffers (278 in
       release 1.1) and repairs the routed top with the crosstalk cures (1,824 cells). A fix through it on
       release 1.3's layout adds and moves cells, so the sign-off command's frozen check with
       ``base_layers`` kept fails.
     - high
     - A metal-only stage in the ECO flow (``eco/metal_fix.tcl``). It maps each new gate of a fix to the
       nearest free spare of its kind within 50 um, records the allocation, moves only pins between nets,
       stops if any cell was added, moved, resized or removed, runs no repair, keeps the crosstalk cures
       off and routes the touched nets incrementally.
     - ``make trials``: the HOLD reset change at the top and an extra term in the bank's flush enable from
       ``spare_in[1]``, each on a scratch copy of release 1.3's routed level. The frozen check with
       ``base_layers``, ``pins``, ``pin_order`` and ``outline`` passes at both levels with no cell added,
       removed, resized or moved, and each trial netlist is proved equal to its patched RTL (record
       Metal-only trials of release 1.3)
   * - Q2
     - No setup reserve at the top or flat for the gate and wire that a metal-only fix adds. Most paper
       fixes land at the top or on bank port paths, which flat timing judges.
     - medium
     - Setup floors of +50 ps at the bank's and the top's sign-off and +44.7 ps flat, as goals of the
       levels' configurations and in ``make release-targets``.
     - Release 1.3's sign-off: bank +73.9 ps, top +54.5 ps, flat +54.5 ps. The trials measure one AO22
       with its wire at 51 to 67 ps at SS, more than the 20 to 40 ps that the floors allow for, so a fix on
       a path that holds only the floor does not fit (README, Known weaknesses)
   * - Q3
     - A spare flop at the intake foot on the nearest leaf hangs on an early tap, so a fix from it into a
       balanced register fails hold at FF. A spare flop on ``core_clk`` at the register front makes an
       unsynchronized crossing into ``reg_clk`` logic. A tied clock pin is an unclocked register, and
       hooking it up later loads a leaf that the tree did not balance.
     - medium
     - Every spare flop's clock pin is put on its domain's root net before the tree, so that the tree makes
       it a balanced leaf: ``core_clk`` everywhere but the register front's island, which is on
       ``reg_clk``. No spare flop is behind a clock gate, so none can join the early group.
     - ``make check-spares`` traces each spare flop's clock through buffers alone to its domain's port.
       Flat timing counts the 79 spare flops among its 43,611 sinks (skew 81.3 ps, insertion 506.4 ps at
       SS), and the top's crossing check passes with the ``reg_clk`` spare flop
   * - Q4
     - A fix to a bank's behaviour from a new control bit needs the bit to enter the bank, and a read-back
       of bank state needs an output, but the bank kept release 1.0's pins.
     - medium
     - Four spare inputs and four spare outputs on the bank's east edge, two of each beyond the last pin of
       the insert group and two beyond the last pin of the drain group, declared in the bank's RTL. The top
       ties each input low with a tie cell of its own and leaves each output open.
     - ``make bank-pins-same``: the 341 pins of release 1.0's bank keep their places, layers and order, and
       the 8 new pins are on the east edge. The bank's trial takes its new term from ``spare_in[1]``
   * - Q5
     - Flow and sign-off time the early group with different clock sets. As stated the case does not
       arise, since sign-off times each corner in a session of its own, where both forms time every path
       the same, but release 1.2's flow read the intake's worst hold at 10 ps or more where sign-off read
       +6.7 ps.
     - medium
     - The proposed single clock, the group inside ``core_clk`` in the project's constraints too, was not
       taken: the mean arrival that the port delays count from would move with the offset (P4), and the
       offset is already held by the skew limit. The gap was traced to the extraction, not the clock set:
       the flow's own extractor put about 5% less capacitance on the early branch's clock nets. The top's
       routed repair and final report now time on sign-off's extraction and repair hold once more on it,
       at the same 10 ps margin.
     - ``make constraint-comparison``: the flow and sign-off agree to 0.7 ps on average over the group's
       endpoints, hold and setup, in both kinds of session (record Comparison of the flow's timing and
       sign-off's on the early group's paths)

The review also found top cells in the margin strips, which hold the clock trunk and port buffers, 50 to
110 um from any island. The 25 um reach now covers the logic area, and ``make check-spares`` lists the
margin strips apart (up to 125 um on the left strip and 103 um on the bottom strip in release 1.3).

Release 1.4
-----------

Release 1.4 closes the same layouts at 1.1 GHz as well as 1.0 GHz (specification, Release 1.4). The plan for
the grade and its draft limits went through the same kind of review, with cases worked on release 1.3's
layouts and figures. Each finding below names the run or check that now covers it. The figures are those of
the release 1.4 run, and every figure through a register file or of power is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sign-off times the register file from its typical view plus 10% (240 ps from clock to read data, 50
       ps of setup). At the kit's slow ratios (337.8 and 78.6 ps) the register file corner check left about
       54 ps on read data into ``live`` and ``commit_pointer`` and 59 ps on P0 into ``raddr``, ``ren`` and
       ``wmask`` at 1.0 GHz, so about -37 and -32 ps at 909 ps, which sign-off of the grade would not show.
     - high
     - The register file corner check at 909 ps is a target of the grade, a step of ``make signoff``
       (``register-file-corners-1100``) and a class of the miss sort. The integration notes give the slow
       view's bound for 1.1 GHz. Synthesis and repair at 909 ps, with the register file derated by the
       kit's ratios, closed these paths without moving either end of the bank's pipeline.
     - The register file corner check at 909 ps in the release 1.4 run: every class meets, worst +43.0 ps
       (read data into ``u_signatures.valid``) and +52.9 ps from P0 to a read address, where release 1.3's
       layouts read -28.7 ps. The slow view may take at most 362.7 ps from clock to read data and 131.5 ps
       of setup (Integration notes, Register files)
   * - G2
     - Both bank configurations judge the same GDS under one top name, and a top configuration without a
       named bank report takes the newest. With the 1.1 GHz bank run newer the 1.0 GHz top reads about
       4 x 31.9 + 6.3 = 133.9 mW and fails its 127.9 mW goal, in the other order the 1.1 GHz top reads about
       8 mW low, and a failing bank run of one grade can hide behind a passing one of the other.
     - high
     - Each top configuration names its own grade's bank report under ``[[macro]] report``, and each
       grade's workload runs at that grade's period. Flat IR drop reads the two reports of one grade and
       refuses a report of the other configuration.
     - The release 1.4 run: the 1.0 GHz top counts each bank with the 29.67 mW of its own run and reads
       125.03 mW, the 1.1 GHz top counts 31.66 mW, runs its workload at 0.91 ns and reads 133.59 mW, and
       each levels check reads its own grade's bank report (``hailstone_bank/report.json``,
       ``hailstone_bank_1100/report.json``)
   * - G3
     - The draft locked the top's port delays as shares of the period (``input_pct`` 40 and 45,
       ``output_pct`` 50), which come to 363.6, 409.1 and 454.5 ps at 909 ps where the requirements give
       400, 450 and 500 ps. The constraint check would then pass a block that gives the address unit and
       the L1 36 to 45 ps less than promised.
     - high
     - The grade's locked limits keep the requirements' delays in ns, and the constraints keep them in ps
       at both grades.
     - The 1.1 GHz top's sign-off in the release 1.4 run: its constraint check holds the input and output
       delays to the locked limits at all three corners, and the port paths meet them at SS, ``l1_ready``
       at +50.1 ps (the level's worst setup) and ``l1_valid`` at +90.3 ps
   * - G4
     - The neighbours are clocked to the published mean arrival of the balanced registers (497.6 ps at SS,
       295.3 ps at FF), and the intake meets hold at FF with about 10 ps. Rebalancing the gated leaves can
       move that mean, and sign-off re-resolves its reference and still passes, so the move would show only
       as a hold failure at chip level.
     - medium
     - The mean at SS and FF stays within 5 ps of release 1.3's, measured flat by ``make mean-arrival`` at
       both grades in ``make signoff``, or the new mean is published as a change. The top's routed repair
       chooses the trunk buffers' threshold flavour to hold it.
     - ``make mean-arrival`` in the release 1.4 run: 500.2 ps against release 1.3's 497.8 ps at SS (+2.4
       ps) and 308.2 ps against 303.6 ps at FF (+4.6 ps) by the same measure. The hand-off constraints
       resolve 500.0 and 298.5 ps (Integration notes, Clocking)
   * - G5
     - One spare AO22 with its wire costs 51 to 67 ps at SS, and the grade's target is only 0 ps of setup
       at 909 ps, so the 1.0 GHz floors protect nothing at the grade and a metal-only fix may find no room.
     - medium
     - The trials time their fixed paths at both grades, with a floor of 0 ps at 909 ps. The README and the
       integration notes state that a fix at 1.1 GHz can touch only paths with more slack than one spare
       gate, and how many end points have it.
     - ``make trials`` in the release 1.4 run: both frozen checks and both proofs pass, and the fixed paths
       keep +99.1 to +241.2 ps at SS at 909 ps, with a spare AO22 and its wires taking 55.3 to 75.4 ps.
       The reserve count on the run's layouts finds 89,759 of 90,111 flat end points with more than 67 ps
       at 909 ps, and none under 20 ps (Integration notes, Metal-only fixes)

The review also found smaller faults in the draft limits, all mended before they were locked. The grade's
limits did not cover ``core_clk_early``, whose period would have come from the 1.0 GHz entry, so they carry
optional entries for it at 0.909 ns with the same uncertainties. The period is written as exactly 909 ps,
since 1e6/1100 ps misses 0.909 ns by more than the constraint check's tolerance. Both outline goals regained
their derivation.

Faults found after release 1.4
------------------------------

Three faults of release 1.4's RTL were shown after its release, each by a concrete case, and are repaired in
the RTL (specification, Read-merge-write, Read port arbitration and Clocks, resets, scan and clock gates).
Working the third repair through showed two streams inside the interface's former throughput condition that
no arbiter serves at one beat per cycle (D4 and D5). The interface now states the condition without them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With ``VICTIM_ENTRIES`` at 24 and HOLD at 0x3C, 26 lines of one bank, bucket and signature fill both
       ways and the victim buffer, the first of them (W) in way 0. From 12 cycles before W is eligible, 78
       beats merge into the lines of that bucket, one per cycle. Each of these inserts matched W's way, so
       the way half of the same-location hold took away W's request in every cycle and its wait never
       advanced. W was offered 137 cycles after its beat was accepted, against HOLD + 8 = 68, and no line of
       any bank was offered in between. The wait grows as 3 x (2 + ``VICTIM_ENTRIES``).
     - high
     - A cycle in which the drain is refused for a location counts towards its four refused cycles like one
       lost to the read port, and at four the drain goes into P1 while the insert waits in P0. A follower
       held back this way searches again. The way half of the hold is gone, because an insert that may
       merge into the drain's way needs the read port, which already keeps the two apart.
     - ``test=same_way``, with a starved-drain case of this kind that bounds W's offer delay, and the bank's
       assertion that an eligible drain with a credit is held at most four cycles, whatever holds it
   * - D2
     - The reset synchronizers cleared on the fall of their reset, so the core reset and the ``core_clk``
       copy of the register reset could change just before a ``core_clk`` edge, where each feeds the load
       of flops that it does not reset. With HOLD at 0x40, ``reg_rst_n`` falling a few ps before the edge
       that writes 0x0F could leave HOLD at a value never written (0x4F or 0x00), which the register reset
       keeps, and a write that clears ENABLE could leave ``in_ready`` metastable. ``core_rst_n`` falling
       just before the edge that serves a read of BEATS could raise ``reg_ack`` with part of the previous
       read's data. RTL simulation resolves a reset edge to one side of the clock, so it cannot show the
       race.
     - high
     - The reset synchronizers assert on a rising edge as well as release, so every reset inside changes
       only on a rising edge of its clock. A core reset takes effect on the third ``core_clk`` edge after the
       fall. A register write that meets a reset is performed whole or not at all, and a read is answered
       with the whole value or not yet answered (interface document, Clocks and resets and Where requests
       meet).
     - The register block's assertion that both resets hold at each rising edge the value of the falling
       edge before it, which sees a change in the second half of a cycle, run in ``test=core_reset`` and
       ``test=reg_reset``, and ``make check-reset``, whose run on the RTL checks at any phase that every
       reset of the top changes only at its clock's rising edge
   * - D3
     - With ``VICTIM_ENTRIES`` at 24, HOLD at 0x4E and ``l1_ready`` high, instructions of two lines each, one
       in bank 0 and one in bank 1, each line in a random bucket with a signature new to it, and all eight
       lanes of every beat valid. ``in_valid`` is high in every cycle, and the beats go in groups of four
       instructions: beat 0 of each, then beat 1 of each, and so on. After 1,000 cycles, 0.9507 beats were
       accepted per cycle over 12,000 cycles, with no overflow. A bank sees four new lines and then twelve
       merges, each needing the read. A drain that became eligible among the merges was refused four times
       and then took the read from a merge, and the next group's new lines had one drain fewer to go beside,
       so the bank fell one insert behind for each such drain. With five instructions in a group intake was
       0.9263, and a longer fixed wait only moves the loss to more instructions in flight.
     - high
     - The insert goes first, and a refused drain takes the read from an insert after four refused cycles
       only while the bank owes its drains a read, one for each signature alias since the read port last had
       a cycle to spare. Otherwise it waits for a cycle whose insert needs no read. A location conflict lets
       it go after four refused cycles as before, and after 511 it goes first in any case.
     - ``interleaved`` (in ``test=multipass,interleaved``), the case itself over 12,000 cycles, 0.9507 on
       the old arbiter and 1.0000 on the new; the sweeps ``interleave_two_small``, ``interleave_two_large``,
       ``interleave_four_small`` and ``interleave_four_large`` with two to eight instructions in a group at
       three HOLD values a third of the group's period apart, in two banks and in four, each against 0.99
       and no overflow (0.8705 to 0.9935 on the old arbiter for most groups of three or more); ``test=same_way``,
       whose starved-drain case still bounds W's offer delay and whose drain-wait trials check both halves of
       the rule (a drain beside merges goes in the first cycle they leave the read free, beside aliases after
       four refused cycles); the bank's assertions that a drain waits at most 511 refused cycles and takes a
       read from an insert only after four
   * - D4
     - As D3 but each instruction has one line in each of the four banks, two lanes on each, so that new
       lines arrive at one per cycle. With eight instructions in a group at HOLD 60 the sweep's 2,000-cycle
       window gave 0.9950 with two overflows, and a 12,000-cycle simulation of seven instructions at HOLD
       0x4E, outside the testbench, gave 0.9882 with 21 overflows. The loss does not need new lines at one
       per cycle: with one line in each of banks 0, 1 and 2, so that new lines arrive at 0.75 per cycle, a
       12,000-cycle simulation outside the testbench of twelve instructions in a group at HOLD 50 gave 0.9998
       with one overflow. A bank's drains can read only beside its new lines, and each needs an entry of the
       bank's drain buffer at the top, which holds six. The L1 takes one line per cycle from all the buffers
       together, so when several banks get their runs of new lines in the same cycles a drain past the sixth
       of a run waits for the next group, the held lines grow and buckets fill. With six instructions in a
       group intake was 1.0000 with lines in two and in four banks (the sweeps) and in three (12,000-cycle
       simulations outside the testbench at HOLD 50 and 72). Longer runs in fewer banks may still reach it
       (seven and eight instructions with lines in two banks gave 1.0000 in the sweep), but the condition
       does not promise it.
     - medium
     - None in the RTL: a deeper drain buffer would change the top. The interface's throughput condition now
       adds that no bank gets more than six new lines in consecutive cycles, at any rate of new lines.
     - ``interleave_four_large``, whose cases with seven and eight instructions are run and reported as
       outside the condition; the 12,000-cycle simulations named here were run on the repaired RTL with seed
       1, outside the testbench, and are not part of sign-off
   * - D5
     - A line V of bucket b goes to a victim entry while both ways hold lines. Once one of them drains, a new
       line N of bucket b with V's signature is placed in the free way, since no way holds that signature.
       Every later insert of V then matches N's signature and reads the bucket before it finds V in the
       victim buffer, so the bank needs more reads than cycles in a run of merges. Found by reasoning on the
       RTL; no run has measured it.
     - low
     - None in the RTL. The reads are counted as aliases, so a drain may take one after four refused cycles.
       The interface's condition now covers every insert, not only new lines: no insert's signature matches
       that of another line held in a way of its bucket.
     - not covered by a run
