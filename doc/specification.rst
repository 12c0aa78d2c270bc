Hailstone-CT specification
==========================

Hailstone-CT is the load coalescing table of one shader core's memory unit. It takes quarter-warp beats from
the address unit, merges the lanes that fall in one 128-byte line, holds each line in a hash-bucketed table
for a short window so that later beats of the same instruction join it, and sends each line to the L1 once,
oldest first. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C), and from release 1.4 also for
1.1 GHz (Release 1.4), as one top level, ``hailstone_ct``, with four hardened copies of one bank partition,
``hailstone_bank``. The ports and registers are specified in the interface document, which this plan does not
repeat.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (first estimate)
     - Cells (planned size)
     - Macros
   * - top
     - ``hailstone_ct``
     - 1
     - 17,000 of its own
     - 20,500 of its own
     - none
   * - partition
     - ``hailstone_bank``
     - ``u_bank0`` to ``u_bank3``
     - 24,000 each
     - 24,900 each
     - three ``fakeregfile_64x64``

The first estimates were made before synthesis. The planned sizes count the placed cells of a level's
layout, taps and end caps aside (1,268 a bank and 3,614 at the top), as the cell accounting record breaks
them down. The sign-off goals of both grades allow up to 25,722 in a bank and 21,100 at the top (Release
1.4). The current layouts, from the sign-off run in the record Repair of the read port arbiter, have
4 x 25,082 + 20,708 = 121,036 such cells, against about 113,000: 182 a bank and 208 at the top over the
planned sizes, and within the goals. The bank is 4.5% over its first estimate and the top 22% over its
own. ``make cell-origins`` breaks these cells down by the step that made them:

.. list-table::
   :header-rows: 1

   * - Origin
     - Top
     - Bank
   * - Synthesized logic
     - 15,395
     - 20,830
   * - Electrical repair, the crosstalk cures among them
     - 4,074
     - 247
   * - Port buffers
     - 462
     - 337
   * - Clock tree, with the top's trunk
     - 408
     - 786
   * - Hold repair
     - 152
     - 824
   * - Timing repair
     - 195
     - 2,005
   * - Tie cells
     - 22
     - 53
   * - Total
     - 20,708
     - 25,082

At the top the synthesized logic stays under the estimate of 17,000, and most of the excess comes from the
electrical repair, whose cells are largely the layout tool's crosstalk cures on long nets of the spine among
the banks (Release 1.2). Every port also has a buffer of its own. Since T0 is clocked early (Clocking), the
intake pins need no chains of hold buffers; of the top's 152 hold buffers, 124 feed register data inputs,
27 scan inputs and one a logic input.

Both levels also hold spare cells, counted apart from these figures: 240 in each bank and 225 at the top
(Spare cells). The bank has four spare inputs, ``spare_in[3:0]``, read by nothing, and four spare outputs,
``spare_out[3:0]``, held low, for metal-only fixes. They stand on its east edge beside the insert and drain
groups (Floorplan). At the top each spare input is tied low and each spare output left open.

Bank *b* serves the lines whose bank fold is *b*. ``u_bank0`` and ``u_bank1`` stand on the left of the spine,
``u_bank2`` and ``u_bank3`` are their mirror images on the right.

Top pipeline
------------

All work on a beat happens in the spine before anything reaches a bank. A beat accepted on edge *e* is in
the stage registers below after the edges shown, when nothing is waiting.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - T0
     - *e*
     - Intake register of one beat. ``in_ready`` is a flop.
   * - T1
     - *e* + 1
     - Line tag, sector, bank, bucket and signature of each lane, the 28 pairwise line compares, the merge
       (leaders with their sector and lane masks) and the lines per bank. The beat stays here for its passes.
   * - T2
     - *e* + 2
     - One pass: up to two lines per bank steered through the crossbar into eight slots, with the pass's
       stamp, registered at the foot of the spine.
   * - T3
     - *e* + 3
     - Spine registers beside each bank's pins.
   * - B0
     - *e* + 4
     - Bank boundary registers.
   * - queue
     - *e* + 5
     - The bank's input queue is written.

T0's beat fields and T1's data registers are clocked ahead of the other registers, to meet hold at the
intake pins (Clocking). This changes no edge in the table.

The plan had a skid buffer of two beats in T0. Under the ``in_ready`` rule below a beat is only accepted
when T0 is empty or its beat leaves on the same edge, so a second entry could never fill, and T0 holds one beat.
An assertion checks that no beat is accepted into a full T0. A beat that needs *p* passes stays in T1 for *p*
cycles and holds the beat behind it in T0. A beat is seen
when it is merged at the head of T0. ``in_ready`` for the next cycle is low while, after the coming edge,
the beat in T1 still has more than one pass to go or the merged head of T0 needs more than one pass. So
``in_ready`` drops in the cycle after a multi-pass beat is seen, and at most one beat waits behind it. With four passes at most,
the worst case is two four-pass beats accepted back to back, and the second one's last line is in its queue
after 5 + 3 + 3 = 11 cycles.

Insert credits
~~~~~~~~~~~~~~

The top keeps a credit count for each bank's input queue, starting at the queue depth. A line steered to a bank
takes a credit, and each ``ins_credit`` pulse from the bank returns one. ``in_ready`` is high only while
every bank's credits, less the lines of beats in T0 and T1 that are not yet steered, leave room for two
worst-case beats (16 lines). A beat in T0 that has not been merged yet counts as eight lines in every bank.
An accepted beat therefore never waits for credits.

The rule is exact for what is known and pessimistic for what is not. When ``in_ready`` is computed for the
next cycle, the lines of the beat in T1 that are not yet steered (the current pass included) and of the merged
beat in T0 are counted as they are. A beat arriving on this edge counts as eight lines in every bank, and eight
more are kept for the beat that the registered ``in_ready`` may still let in, so 16 lines are kept while
``in_ready`` is high and eight while it is low. ``in_valid`` is not used, because it arrives late in the cycle,
and credits returned in the current cycle are counted only from the next. ``in_ready`` also drops on the edge
after a write clears ENABLE, because it uses the value being written.

The queue depth follows from the credit loop. A line steered on edge *s* is in T3 at *s* + 1, in B0 at *s* + 2
and in the queue at *s* + 3, issues in that cycle, is in P0 at *s* + 4 and in P1 at *s* + 5, where its commit
is decided. The bank's ``ins_credit`` flop is set on *s* + 6, the top's credit register on *s* + 7 and the
credit counter on *s* + 8. When every bank gets one line per cycle, eight lines per bank are therefore in the
loop. The rule also subtracts the current pass of T1 and the merged head (one line each) and keeps 16 lines
in reserve, so sustained intake needs 8 + 1 + 1 + 16 = 26 credits. Each bank's queue holds 32 entries, which
leaves six for a loop that grows by registers in the layout. The sustained workload measures the result.

The credit register was added after the RTL freeze. Flat timing of the first routed assembly showed the top
taking 686 ps of the cycle between the ``ins_credit`` pins of the upper banks and the credit counters at the
foot of the spine, against the bank's output budget of 550 ps (the flat timing record).

Stamps
~~~~~~

A 12-bit stamp counter at the top gives each pass its stamp, which the slots carry into the bank. The counter
advances in every cycle except those in which the L1 stage holds a line that the L1 has not taken, and also
once for each pass that carries a line and is steered during such a cycle, so every such pass has a stamp of
its own and a later pass a later stamp. A pass with no line, from a beat with no valid lane, does not advance a
stalled counter, which would otherwise have no bound. The banks also get the counter as ``stamp_now`` for their hold test.

Stamps are compared modulo 4096, as the sign of their 12-bit difference. That is right while every live line
is less than 2048 steps old. Without a further rule that does not hold. During a long L1 stall every pass
advances the counter, and passes that only merge into held lines take no room, so the model of the messages
found about 2,400 passes in one stall against the 2,047 that the compare allows. ``in_ready`` is therefore
also low while the oldest live line is 1024 or more steps old. The L1 stage registers the stamp of the oldest
live line (the one in its output register, else in its next-line register, else the oldest of the buffer heads
and the banks' reports), and the admission logic compares it with the counter. Once intake stops, at most two
beats of four passes are still to be steered, and the counter then advances only in cycles in which the L1
stage sends, so the oldest line, which is eligible by then, leaves within the drain path's few cycles. Every
live line is therefore less than about 1,100 steps old, and the window never binds in normal traffic, where a
line lives for ``HOLD`` plus a few cycles.

Drain path
~~~~~~~~~~

Each bank sends at most one line per cycle from its output flops straight into a drain buffer of six entries
at the head of the spine, with no register between, since one more would stretch the credit loop beyond six
entries. The
bank holds a drain credit count, starting at six, and the top returns one ``drn_credit`` pulse for each line
that leaves a buffer. Six entries cover the credit loop, so one bank alone can send one line per cycle.

Each bank also reports the stamp of its oldest line not yet sent on ``drn_*``, held or eligible, and whether
it has one. The report and the drained lines pass through the same number of registers on their way to the
L1 stage, so the stage sees them consistently. The L1 stage picks the buffered line with the oldest stamp,
ties going to the lower bank index, and sends it only when no other bank reports an older unsent line. The
choice is made a cycle ahead into a next-line register, so a line takes two cycles from its buffer to
``l1_valid``, and ``l1_ready`` only loads the next-line and output registers, pops the buffer and opens the
stamp counter's clock gate. The next-line register also loads whenever it is empty, so in an L1 stall the
stage holds two lines. The chosen line is held in the output register until ``l1_ready``.

``cfg_hold``, ``cfg_flush`` and ``stamp_now`` reach each bank through the spine register beside it, a cycle
late. ``stamp_now`` at a bank is therefore never ahead of a slot's stamp, so no line becomes eligible early.
BEATS and REQUESTS count a registered event, one cycle after it. The bank's ``sts_*`` outputs are registered
at the top once more, so their counters and LIVE follow the bank a cycle late. This register was also added
after the RTL freeze: the event counters' carry chains took up to 742 ps of the cycle after the ``sts_*``
pins in the flat timing of the first routed assembly, against the budget of 550 ps.

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - Part
     - Operation
   * - Input queue
     - 32 entries, two writes and one read per cycle. An entry leaves only when P1 commits it.
   * - Arbiter
     - Each cycle at most one insert (the queue head) and one drain (the drain queue head). They share the read
       port only when the insert needs a read.
   * - Read-merge-write
     - P0 checks signatures and the victim buffer and presents the read address. P1 compares, forwards, merges
       and writes in one cycle.
   * - Victim buffer
     - ``VICTIM_ENTRIES`` flop entries, each a full line.
   * - Drain queue
     - FIFO of tickets in allocation order, one per live line (``128 + VICTIM_ENTRIES`` deep), each with
       location and stamp.

Bank ports
~~~~~~~~~~

Every bank port but the spare pins is registered inside the bank. Slot *s* of a two-slot field is in bits ``W*s+W-1`` to
``W*s`` for a field of width *W*. An insert's ``ins_credit`` and ``sts_*`` pulses, and a drain's ``drn_*``
outputs, come on the edge after its P1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_reset``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset register for this bank.
   * - ``ins_valid``
     - in
     - 2
     - Slot *s* holds an insert. Slot 1 is valid only with slot 0.
   * - ``ins_line``
     - in
     - 66
     - Line tag of each slot.
   * - ``ins_bucket``
     - in
     - 12
     - Bucket of each slot.
   * - ``ins_signature``
     - in
     - 16
     - Signature of each slot.
   * - ``ins_sector``
     - in
     - 8
     - Sector mask of each slot.
   * - ``ins_lanes``
     - in
     - 16
     - Lane mask of each slot, lanes 0 to 7 of its beat.
   * - ``ins_beat``
     - in
     - 4
     - Beat index of each slot.
   * - ``ins_warp``
     - in
     - 12
     - Warp ID of each slot.
   * - ``ins_tag``
     - in
     - 16
     - Instruction tag of each slot.
   * - ``ins_stamp``
     - in
     - 24
     - Stamp of each slot (its pass's).
   * - ``stamp_now``
     - in
     - 12
     - The top's stamp counter.
   * - ``cfg_hold``
     - in
     - 8
     - HOLD register.
   * - ``cfg_flush``
     - in
     - 1
     - CONTROL.FLUSH.
   * - ``ins_credit``
     - out
     - 1
     - One pulse for each input queue entry that P1 commits.
   * - ``drn_valid``
     - out
     - 1
     - A drained line, one cycle.
   * - ``drn_line``, ``drn_sector``, ``drn_lanes``, ``drn_warp``, ``drn_tag``, ``drn_stamp``
     - out
     - 33, 4, 32, 6, 8, 12
     - The drained line and its stamp.
   * - ``drn_oldest_stamp``
     - out
     - 12
     - Stamp of the oldest line not yet sent on ``drn_*``.
   * - ``drn_oldest_valid``
     - out
     - 1
     - The bank holds a line not yet sent, held or eligible.
   * - ``drn_credit``
     - in
     - 1
     - One pulse for each entry freed in this bank's drain buffer at the top.
   * - ``sts_live``
     - out
     - 8
     - Live lines in the bank (ways and victim entries).
   * - ``sts_alloc``, ``sts_merge``, ``sts_victim``, ``sts_overflow``
     - out
     - 1 each
     - Event pulses: a line allocated, an insert merged, a line allocated in a victim entry, an insert
       that overflowed (once per insert, however long it waits).
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan. The scan outputs are low in the RTL.
   * - ``spare_in``
     - in
     - 4
     - Spare inputs for a later metal-only fix, read by nothing. Bits 1 and 0 lie among the insert pins,
       bits 3 and 2 among the drain pins. The top ties them low.
   * - ``spare_out``
     - out
     - 4
     - Spare outputs for a later metal-only fix, low until such a fix drives them from spare cells. Bits 1
       and 0 lie among the insert pins, bits 3 and 2 among the drain pins. The top leaves them open.

Memories
~~~~~~~~

SRAM A holds way 0 and SRAM B way 1 of each of the 64 buckets: line tag, sector mask, warp ID and
instruction tag. SRAM C holds the lane lists, way 0 in bits 31 to 0 and way 1 in bits 63 to 32, written under
the write mask. Valid bits and signatures (128 x 9) are flops. The key of a line is line tag, warp ID and
instruction tag, and a line lives in exactly one place, a way or a victim entry.

``fakeregfile_64x64`` has separate read and write ports, both clocked by ``core_clk``. A read on an edge
returns the word as it was before a write on the same edge, and a write changes only the bits whose mask bit
is set. The kit's behavioural model has other pin names and ORs every write into the old word, so the project
uses its own model with the LEF's pins. The design reads ``rdata_out`` only in the cycle after a read.

Read-merge-write
~~~~~~~~~~~~~~~~

Each cycle the arbiter lets at most one insert and at most one drain into P1. The insert comes from P0, and
the drain straight from the drain queue head, so with a credit and nothing holding it ``drn_valid`` rises on
the third edge after the ``stamp_now`` that makes the line eligible.

- An insert is the input queue head. Its entry stays in the queue until P1 commits it, so the queue head is
  also the overflow retry.
- A drain is the ticket at the drain queue head, eligible when ``stamp_now - stamp`` (modulo 4096) is at
  least ``cfg_hold``, or while ``cfg_flush`` is set, and only while the bank holds a drain credit.
- An insert needs a read only if its signature matches a valid way of its bucket. A way drain needs a read,
  a victim drain needs none.
- The insert and the drain do not go into P1 together when both need the read, or when the drain may take
  a location that the insert may merge into (a victim entry that the insert's search hits, and for a
  follower the locations given below). An insert that may merge into the drain's way needs the read, so the read port
  alone keeps those two apart. The insert goes first, and a drain goes ahead of it only as described
  below, with the insert then waiting in P0.

In P0 an insert reads the valid and signature flops of its bucket and searches the victim buffer by key,
both corrected by what the P1 in progress allocates, merges or clears. With no signature match the line is not
in the bucket, so P1 places it without a read. A signature match reads the bucket. A victim hit wins over a
free way.

In P1 the read data meets the key. If the previous P1 wrote the same bucket, its written words replace the
read data, because the SRAM returns the old word on a same-edge write and a masked write of one half of SRAM
C leaves the other half read. A hit ORs sector mask and lane bits into that way. Otherwise the line is placed:
into its victim entry on a victim hit, else into a free way (way 0 first), else into a free victim entry
(lowest index first), each new line pushing a drain ticket with the slot's stamp. With bucket and victim
buffer full, the insert overflows. Its queue entry is not committed, the insert behind it in P0 is squashed
and replayed, and inserts wait until a drain frees a location.

A way drain reads its bucket, sends the line (with the same forward), and clears the valid flop. A victim
drain reads its entry through the same P1 slot, corrected by the previous P1's merge, and clears it. Since P1
writes only after its read, an insert of the same key right after a drain sees the way as free and starts a
new line.

An insert that has the same key as the insert in P1 follows it. It needs no read and merges into the
location that P1's registered outcome gives, in its own P1. Beside a follower, the drain may take its
location when it drains either way of its bucket or the victim entry that P1 may take. A follower held back
for a drain no longer follows in the next cycle, because P1 then holds the drain, and it searches its bucket
and the victim buffer again, corrected by the drain in P1. After an overflow, the oldest queue entry is
retried once any drain leaves P1, whatever location that drain freed. It may overflow again, but
``sts_overflow`` pulses once per insert.

SRAM A and B words hold the line tag in bits 32 to 0, the sector mask in 36 to 33, the warp ID in 42 to 37 and
the instruction tag in 50 to 43. Bits 63 to 51 are unused, because the stamp lives in the drain ticket, which
gives ``drn_stamp``. The hold test uses ``stamp_now`` as registered at B0, one cycle late, which only delays
each line by a cycle. Signature, SRAM and ticket writes go into a free location whenever P1 may need it, and
only the valid bits and the ticket commit wait for P1's outcome. A way drain forwards only the previous P1's
merge, because P1 never allocates into a way that is being drained.

The oldest-line report covers inserts that are not committed yet as well as held lines: the oldest queue
entry, or slot 0 at B0 when the queue is empty. Such an insert may still allocate a line older than one that
another bank holds. The report is registered alongside ``drn_*``.

The bank registers ``core_reset`` once more, so it leaves reset one edge after the top's register. For a cycle
after the top's register enters reset, the bank may still pulse ``drn_valid``, ``ins_credit`` or ``sts_*``,
and the top ignores them: the top's registers behind ``ins_credit`` and ``sts_*`` are held at zero by the
top's core reset register, one edge ahead of the bank's, and the bank's last pulses reach them while they
are held. This rests on the interface's minimum reset of three edges.

Read port arbitration
~~~~~~~~~~~~~~~~~~~~~

Each way line costs one read to drain and one read per later insert that finds it in its way. An insert
whose signature matches a way that holds another key (a signature alias) costs one read more, whether it is
a new line or a line held in a victim entry. So a bank's reads exceed what its inserts leave free only by
aliases, which are rare with random addresses. The arbiter is built on this. The insert goes first, so a way
drain normally reads in a cycle whose insert needs no read (a new line, a follower, a victim hit without a
signature match) or whose P0 is empty. The drain's wait counts the cycles in which it was eligible, had a
credit and was refused, for the read port or for a location alike. A drain refused four times goes first
when a location keeps it from the insert, or while the bank owes its drains a read. A drain refused 511
times goes first in any case.

The bank owes its drains one read for each alias. A count of them, at most seven, rises by one in the cycle
after an alias leaves P1 and falls by one when a drain takes the read port from an insert. It is cleared in
any cycle in which no insert needs the read and no eligible way drain waits for it, since the inserts then
leave enough reads free.

Without aliases a waiting way drain finds its read within the merges of the lines already held. A way line
takes at most three merges, because an instruction sends each beat index once and a warp and tag pair is
reused only when free (interface document, Reuse of warp and tag), and a bank holds 128 way lines. At most
384 inserts in a row therefore need the read, and the limit of 511 is never reached. Beside aliases or a
location conflict the drain goes after four refused cycles.

For example, four instructions interleaved beat by beat give a bank four new lines and then twelve merges in
every 16 cycles. The drains that become eligible during the merges wait for the next group's new lines and
go beside them, so the read port serves 16 inserts and four drains in 16 cycles. A fixed wait would let such
a drain take the read from a merge, and the bank would fall one insert behind for each of them (design
review, D3).

Each drain also needs an entry of its bank's drain buffer at the top, which holds six lines. While a bank's
inserts need a read in most cycles, its way drains read only beside its new lines, so a run of new lines in
a bank brings a run of drains. The L1 takes one line per cycle from all the drain buffers together, so where
several banks get their runs in the same cycles their buffers fill faster than the L1 frees them, whatever
the average rate of new lines. A run of more than six new lines in a bank can then leave a drain without an
entry and so without its read (design review, D4).

The table therefore accepts one beat per cycle while each bank gets at most one line per beat, new lines
arrive no faster than one per cycle, no insert aliases a held way, and no bank gets more than six new lines
in consecutive cycles.

Sizing
~~~~~~

The sizing parameter ``VICTIM_ENTRIES`` is legal from 8 to 24. It was set once, after the first synthesis,
to bring the partition nearest 24,000 cells. That synthesis gave 17,415 cells at 8 entries, 19,600 at 16 and
22,148 at 24 (RVT and LVT cells at the slow corner, before the scan swap), so ``VICTIM_ENTRIES`` is 24, the
RTL's default. A bank then holds at most 128 + 24 = 152 lines.

Clocks, resets, scan and clock gates
------------------------------------

``core_clk`` (1.0 ns in ``func``, or exactly 909 ps at the 1.1 GHz grade, and 10 ns in ``shift``) and
``reg_clk`` (10 ns in both) are asynchronous to each other. ``core_rst_n`` and ``reg_rst_n`` are active low
and asynchronous at the pins. Each passes two flops of its own domain on assertion as well as on release, so
the reset inside changes only on a rising edge of its clock and then acts synchronously, and every other flop
can be a scan flop (ASAP7 has no scan flop with an asynchronous reset). Assertion is synchronized too because
each reset also reaches the load of flops that it does not reset (HOLD, CONTROL, ``in_ready`` and the register
block's acknowledge and read data). A reset that changed between edges could tear a register write or read,
or leave ``in_ready`` metastable. ``reg_rst_n`` is also synchronized into ``core_clk`` for the core side of the register handshake, so that a
core reset cannot change an acknowledge that the front end is already reading. The top drives each bank's
``core_reset`` from a register of its own.

Scan flops are ``SDFHx1``, swapped in after the floorplan and stitched by location after global placement,
so that placement sees the chains. At the top, repair may size a scan flop up within its family (``SDFHx2``
to ``SDFHx4``), so that a flop can drive a long net itself. Each bank has eight chains. At the top, chain *k*
runs through the top's own segment, then through the four banks' chain *k*, and ends on the top flop nearest
the scan pins, since a bank's ``scan_out`` budget and the port's own output delay together exceed the cycle.
Chain 8 holds the ``reg_clk`` flops alone, so no chain mixes clocks. No chain ends on a synchronizer's first
stage.

Once the clock tree is built, the chains are ordered again, before any hold repair. The flops of the bank's
eight chains (and of the top's eight segments ahead of the banks) are pooled and grouped by the net that
clocks them, a leaf buffer or a clock gate. The groups are dealt out to the chains by height, each chain
keeping its length. Inside a chain they run from the group just below the mean clock arrival down to the
earliest, and then from the latest down to the one just above the mean, so that the chain's ports and
neighbours see small steps. A shift path then captures on a later clock than it was launched on only between
two flops of one leaf, where the skew is a few ps, and at the one step from the earliest group to the latest
inside each chain. Stitched by location alone, 2,220 of the bank's 2,738 hold buffers led to scan inputs. The
ports of each chain and the chain lengths are unchanged (1,202 or 1,203 flops a bank chain).

At the top, each part of the early group (Clocking) counts as one group, whatever leaves the tree gives it.
Stitched by location, the group's flops would lie among balanced ones, and the offset would fall on every
shift path from an early flop to a balanced one. As one group, each part lies in one run of the chains that
pass the intake, and the offset falls on one step of each run (design review, P2). At the top 21 hold buffers
feed scan inputs, against 49 in release 1.1.

Clock gates are ``ICGx1`` behind a wrapper, with the test enable on ``scan_en``. The wrapper forces the enable
while reset is asserted, so held stages are reset too. Synchronizers are two flops behind a wrapper.

Register port
~~~~~~~~~~~~~

The register port has a front end in the ``reg_clk`` domain, reset by ``reg_rst_n``. It captures a request
into its own flops, passes it to the core domain as a level through a synchronizer, and drives ``reg_ack``
and ``reg_rdata`` from its own flops. The core side performs the access when the synchronized request rises,
holds the read data, and answers with an acknowledge level that the front end synchronizes. Request fields
and read data are held stable across the handshake, so they cross as qualified data.

The core side's acknowledge and read-data flops are reset by the synchronized register reset, not by the core
reset. During a core reset the core side serves no new request. An acknowledge that the front end may already
have sampled therefore cannot be withdrawn by a core reset.

Floorplan
---------

The four banks sit in mirrored pairs on either side of a vertical spine that holds the top's own logic.
``u_bank0`` is lower left and ``u_bank1`` upper left, both R0. ``u_bank2`` and ``u_bank3`` are their MY copies
on the right, built from the same abstract. The only channels between partitions are the two horizontal ones
between the lower and upper banks, 8.10 um wide against the limit of 12 um. Strips of 5.40 um on the left edge
and 6.48 um on the bottom edge carry the clock trunk and the port buffers. Every bank, channel and die
dimension is a whole number of row pairs (0.54 um), so rails line up in every bank. The banks' origins also
sit on multiples of 2.16 um, where row pairs and the M4 tracks (0.048 um) meet, so the banks' M4 pins lie on
the top's tracks. That sets the bottom strip and the channel.

The bank's outline is derived from its netlist with every plain flop counted as the ``SDFHx1`` that replaces
it, at 54% of the core and a height of 0.9 of the width. The core is one row pair in from the die at the
bottom and top, so that the outer rails keep their vias. The three SRAMs stand in a column at the west edge in
MY, so their pins face east towards the pipeline, with halos of 2.16 um. Every bank pin is on the east edge on
M4: inserts in the lower half, ``core_clk`` in the middle and drains in the upper half. Since the pins lie on
one vertical edge in height order, the MY copies face the spine with the same order.

From release 1.3 the bank keeps release 1.0's outline (107.46 x 97.74 um) as a setting, because the
synthesized netlist alone would now give one row pair less. Its spare pins follow the last pin of their group
at the group's own step, on tracks that no pin used: ``spare_in[0]``, ``spare_out[0]``, ``spare_in[1]`` and
``spare_out[1]`` at 46.188 to 46.908 um, above ``scan_in[7]`` and 1.97 um below ``core_clk``, and bits 3 and 2
at 96.108 to 97.116 um, above ``drn_stamp[11]``. Every pin of release 1.0 keeps its place, layer and order,
which release 1.3 showed against release 1.0's list. From release 1.4 ``make bank-pins-same`` holds the bank's
outline and every pin, spare pins included, in order, to release 1.3's list
(``tests/cases/release_1_3_bank_pins.txt``) and allows no new pin. ``make pins-same`` holds the top's outline
and its 531 pins to release 1.1's list. Both passed in the release 1.4 run.

In the spine the data flows upward. Intake, merge, steer and crossbar sit at the foot, the spine registers
beside each bank's pins, the register block at the mouth of the left channel, and the drain buffers and the L1
stage at the head. The spine's width is the larger of the top's cells at 50% and the intake pins at their
pitch of 0.096 um. Intake pins are on the bottom edge under the spine on M5 and M7, L1 pins on the top edge,
the register and scan pins on the left edge at the mouth of the left channel, and ``core_clk`` at the lower
left corner.

The sizes of each run are recorded in runs/. With 24 victim entries the banks are 107.46 x 97.74 um (53.85%
of the core at the start) and the die is 255.96 x 210.60 um, 1.22 wide for 1 tall.

Power
-----

The top owns the grid. M9 (vertical) and M8 (horizontal) carry power only and are fed from the core's bump
array at a 40 um pitch for each supply, each bump a pin of its supply. Under each column of bumps M9 has a
group of three straps, each 1.92 um wide at a 4 um pitch (10 um across), since the kit allows M9 no wider than
2 um. Each strap of a group is a pin of its supply and a feed point at every bump of the column. M8 straps are
2.0 um wide every 8 um for each supply, so every bump row lies on an M8 strap of its own supply. M7 straps,
0.544 um wide every 5.4 um, drop from M8 to the banks' horizontal M6 straps, which are the banks' only power
pins, so they are the same under MY. M7 and M8 are at the widest that the kit allows, so the drop is held by
their density. With M7 every 10.8 um and M8 on the bump pitch, the drop above the banks was 2.33%, more than
twice the top's share. Inside a bank, M1 and M2 rails join M5 straps, which also cross the SRAMs to reach
their M4 supply pins, and the M6 straps above.

Static IR drop is held to 3% per rail flat, of which 2% may fall inside a bank and 1% between the bumps and a
bank pin or top cell. The limits count 3 mW for each SRAM, and sign-off adds those 3 mW to the power that the
register file's own Liberty view gives on the workload. The register files are then most of a bank's power
(25.5 of the bank's 29.6 mW in the bank's seventh sign-off run), so every drop figure is pessimistic, and an
estimate. Since the levels' drops add, the flat figure is the top's drop at the bank's power pins plus the
bank's own.

Spare cells
-----------

Both levels carry spare cells, so that a fix after tape-out can be made in metal alone. The spares stand in
islands, each holding a small mix of gates, one scan flop and a TIEHI and a TIELO. The tie cells drive the
island's nets ``spare_<kk>_high`` and ``spare_<kk>_low``, which hold every spare input, and spare outputs are
left open. Island *kk* names its cells ``spare_<kk>_<kind>_<n>``. The gates are dont_touch, every spare is
placed fixed, and no later stage of the flow moves or changes them. A spare flop is an ordinary sink of the
clock domain around it, a balanced leaf of ``core_clk`` or, at the register front, of ``reg_clk``. Spares are
in no scan chain, so a fix that uses a spare flop loses that bit's scan coverage.

The islands lie on a regular grid over each level's logic area, never in a macro halo, on a clock or port
buffer's site or in the margin strips. Each island is two rows of about 3.7 um, and a cell's reach is the
Manhattan distance from its centre to the box around the nearest island's cells. In the bank the logic area
is the core east of the register files' halos, 96.9 x 96.7 um, and a 4 x 4 grid (pitches of 24.2 um) keeps
every cell within 22 um: 16 islands and 240 spares, 0.96% of the bank's 24,973 placed cells. At the top the
spine gets two columns of six islands over its full height (pitches of 16.7 and 34.9 um), whose lowest row
also reaches the intake foot, and the left channel three islands along its lower half, the one at its mouth
for the register front. That is 15 islands and 225 spares, 1.10% of the top's 20,486 placed cells, with a
worst reach of 24.4 um. The margin strips, 5.40 um on the left and 6.48 um at the bottom, hold only the clock
trunk and the port buffers, and their cells lie up to 125 and 103 um from an island. The counts are those of
release 1.3's build (record Release 1.3), and every count of cells in this project states the spares apart.

The mix was chosen from four fixes worked out on paper against release 1.2's RTL and final netlists, read
with the layout tool. Each fix is listed below with the gates it takes and the place where they land. A fix
joins nets that are already there, so a new gate must find a free spare of its kind within about 50 um of
wire of the pins it joins.

.. list-table:: Island cells
   :header-rows: 1

   * - Kind
     - Cell
     - Reason
   * - ``ao22``
     - ``AO22x2``
     - The most used gate. With one pair on the tie-high net it is an OR2 (fixes 1 and 2), with one pair on
       the tie-low net an AND2 (fix 1), and with an enable and its complement a 2:1 select (fix 3).
   * - ``nand2``, ``nor2``
     - ``NAND2x2``, ``NOR2x2``
     - Terms whose inputs arrive inverted. The scan flops have only ``QN``, and the reset synchronizer's
       output is not-reset, so a NOR2 of a flop's ``QN`` and the reset gives the flop's value held low in
       reset (fix 3), and a NAND2 ORs two active-low inputs.
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - The inverting forms, for a select or a term whose next gate wants the complement (fix 3's read-back,
       where the read multiplexer's bit may be inverted in the netlist). None of the four fixes needs the
       OAI22, which is the AND of two OR terms, a valid gated by either of two enables.
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - An inverted compare is mended by taking the other one of the pair in place of the gate that forms the
       compare's last bit (fix 4), which adds no stage. They also serve a changed bit of a fold or key.
   * - ``inv``
     - ``INVx2``
     - An inverted compare whose result ends in a wide gate (fix 4), and a flop's value from its ``QN``.
   * - ``buf``
     - ``BUFx2``
     - A new signal carried beyond the reach of one gate (fix 3's bit towards the banks' spare inputs across
       the spine), and hold padding on a short path through a spare gate.
   * - ``flop``
     - ``SDFH`` scan flop
     - A new register (fix 3).
   * - ``tiehi``, ``tielo``
     - ``TIEHI``, ``TIELO``
     - They hold the island's spare inputs, and give the constant pair of an AO22 used as OR2 or AND2.

.. list-table:: Paper fixes
   :header-rows: 1

   * - Fix
     - Level
     - Gates
     - Landing place
   * - 1. HOLD resets to 0x20 instead of 0x40
     - top
     - Two AO22. Bit 5's next state is ORed with the reset (second pair on tie-high), and bit 6's is ANDed
       with not-reset (second pair on tie-low). Each output takes over the flop's ``D`` pin.
     - Register front: the register block in the left channel. The HOLD flops and their next-state gates lie
       together, and the reset synchronizer's output about 25 um away in release 1.3's layout.
   * - 2. A ticket at the head of a bank's drain queue is also eligible while ``spare_in[1]`` is high
     - bank
     - One AO22 as an OR2 of ``cfg_flush`` and ``spare_in[1]`` ahead of the boundary register ``flush_q``,
       whose ``D`` pin it takes over, and a spare buffer on ``spare_in[1]``, which has no input buffer and
       would otherwise miss hold at FF.
     - Bank logic beside the east edge, where ``cfg_flush`` and the insert group's spare pins enter.
   * - 3. CONTROL bit 2, read/write, reset 0, read back at bit 2
     - top
     - One spare flop on ``core_clk``. A NOR2 of its ``QN`` and the reset gives the held value, and an AO22
       selects between it and request data bit 2 on CONTROL's existing write enable. An AO22 (an AOI22 where
       the bit is inverted) adds the term "address is CONTROL and bit 2 set" to the read multiplexer's bit 2,
       ahead of the long net to the read-data flops. A buffer is added if the nearest free flop on
       ``core_clk`` lies beyond reach.
     - Register front: the register block in the left channel, beside the ENABLE and FLUSH flops.
   * - 4. The L1 stage's age compare inverted (a stamp counted younger where it was older)
     - top
     - One XNOR2 in place of the XOR2 that forms the sign of the stamps' 12-bit difference, whose output is
       cut, or one INV where synthesis folded that XOR2 into a wider gate.
     - Spine, at the L1 stage.

Fix 3 needs a ``core_clk`` flop in the register block, which stands among register-front cells whose
spares may be clocked by ``reg_clk``. A ``reg_clk`` spare flop there would make an unsynchronized crossing
(design review, Q3), so the fix takes the nearest ``core_clk`` spare flop, with a spare buffer when that is
beyond reach. Fix 1 takes two AO22 from one spot. Where an island holds one, the second comes from the next
island within reach. None of the four lands at the intake foot. Its islands carry the same mix, since a
changed compare or valid of the merge stage would land there.

Clocking
--------

``core_clk`` enters at the lower-left corner. Its trunk runs up the left margin and then through the channel
between the left banks to a root at the centre of the spine. From the root a balanced tree feeds the four bank
clock pins, each in the middle of the bank's east edge, and the spine's own leaves. At the top the tree is
built from buffers of at most ``BUFx12f``, with a ``BUFx12f`` root for each clock net, which takes less power
than larger buffers (Release 1.2). We budget 300 ps from the corner to a bank pin and 250 ps inside a bank,
against the limit of 595 ps, and skew within 100 ps across both levels. The mirrored banks share one internal
tree, so the top balances their pin arrivals. The SRAM clock pins hang on the register tree of their bank.
``reg_clk`` has its own small tree.

The port budgets count from the mean clock arrival at the balanced registers, as the sign-off timing check
applies them. The outside registers that drive the intake and take the L1 requests are clocked by the core's
tree at that mean arrival, which the integration notes give.

Early group
~~~~~~~~~~~

Two parts of the top's pipeline are clocked ahead of the balanced registers. Each part is everything that one
clock gate clocks, so the tree gives it a branch of its own below the gate.

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Clock gate
     - Offset asked
     - Offset taken
     - Tap
   * - T0's beat fields (304 registers)
     - ``u_intake.head_lane_valid``, ``head_addr``, ``head_warp``, ``head_beat``, ``head_tag``
     - ``u_intake.u_data_gate``
     - 88 ps
     - 87.3 ps
     - ``BUFx8`` on ``clknet_2_0__f_core_clk``
   * - T1's data registers (536 registers)
     - ``u_merge.t1_leader``, ``t1_bank``, ``t1_lane_pass``, ``t1_slot``, ``t1_line``, ``t1_sector``,
       ``t1_lanes``, ``t1_bucket``, ``t1_signature``, ``t1_warp``, ``t1_beat``, ``t1_tag``
     - ``u_merge.u_data_gate``
     - 48 ps
     - 45.8 ps
     - ``BUFx4`` on ``clknet_3_1_0_core_clk``

Offsets are the flow's slow-corner estimate of how far a part's registers lead the mean of the balanced
registers. T0's ``head_valid`` and ``accepted`` and T1's control registers (``t1_valid``, ``t1_pass``,
``t1_last``, ``t1_left``) stay balanced.

The group exists for hold at the intake. The intake pins have a minimum input delay of 0 ps from the mean
clock arrival, and T0's beat fields capture them through a port buffer, with about 18 ps of delay in all. A
port's path gets no credit for the tree's common path, so at the fast corner the 5% derates act on two clock
paths of about 330 ps that share nothing. With the 8 ps of hold uncertainty and the repair's margin of 10 ps,
and T0 balanced with the rest of the tree, each path into the beat fields needed about 60 ps more delay:

.. list-table::
   :header-rows: 1

   * - Intake bus
     - Bits
     - Worst hold slack at FF
     - Mean need
     - Largest need
   * - ``in_valid``
     - 1
     - +0.4 ps
     - 9.6 ps
     - 9.6 ps
   * - ``in_lane_valid``
     - 8
     - -40.1 ps
     - 45.5 ps
     - 50.1 ps
   * - ``in_addr``
     - 280
     - -52.7 ps
     - 59.4 ps
     - 62.7 ps
   * - ``in_warp``
     - 6
     - -51.7 ps
     - 61.3 ps
     - 61.7 ps
   * - ``in_beat``
     - 2
     - -51.0 ps
     - 60.9 ps
     - 61.0 ps
   * - ``in_tag``
     - 8
     - -52.3 ps
     - 62.0 ps
     - 62.3 ps

The figures are from the tree before repair in a layout of release 1.1's structure with the crosstalk cures on
(record Diagnosis of the top's intake hold, T0's paths and the crosstalk cures). The 305 paths needed
17,982 ps in all, which hold repair met with 1,347 buffers. ``in_valid`` needs only 9.6 ps, so ``head_valid``
stays balanced. Clocking T0 about 60 ps early at the fast corner removes the need at its cause. The tree's
delays at the fast corner are about three quarters of those at the slow corner (flat skew 68.8 against
92.2 ps), so that is about 80 ps by the flow's slow-corner estimate.

Clocking T0 early costs hold on every path that leaves it. The diagnosis counted those paths on the same
tree, at the fast corner, together with T1's paths into the steer stage:

.. list-table::
   :header-rows: 1

   * - Paths
     - Ends
     - Worst hold slack
     - Median hold slack
     - Hold lost to the offsets
   * - T0 to T1's copies (``t1_line``, ``t1_warp``, ``t1_beat``, ``t1_tag``), through at most a select
     - 280
     - +17.5 ps
     - +55.3 ps
     - T0's offset less T1's
   * - T0 to the rest of T1, through the folds, compares and ranks
     - 267
     - +45.0 ps
     - +82.8 ps
     - T0's offset less T1's
   * - T1's copies to the steer stage and spine registers
     - 280
     - +11.8 ps
     - +76.2 ps
     - T1's offset

The rest of T1 meets the steer stage with a median of 114 ps. With T0 alone early, the intake's need would
move onto T0's paths into T1, whose median is 55 ps on the copies. The offsets are therefore graded: T0 ahead
of T1 and T1 ahead of the steer stage, so that each boundary takes part of the intake's need within the hold
that its paths have. With the offsets taken, T0 to T1 loses about 42 ps at the slow corner (about 31 ps at the
fast), within the 45 ps that the worst path into the rest of T1 had, and T1 to the steer stage loses 46 ps
(about 34 ps at the fast corner), within its medians of 76 and 114 ps. The ends with less hold than they
lose and the repair's margin take hold buffers. Of release 1.2's 126, 34 lie between T0 and T1's copies of
its bits, 21 feed scan inputs, 12 are left between the intake pins and T0, and the other 59 lie mostly on
T1's paths into the steer stage. The plan had been T0 and only T1's copies. With that edge, 283 hold
buffers went to T0's paths into the rest of T1, so every data register of T1 joined the group (design review,
P1).

Setup has room wherever the group takes it. An earlier launch only helps T0's tightest setup paths (to
``in_ready``, 12.2 ps before repair, and to the merge stage's counts, 46.1 ps), and the only paths into the
group from balanced registers are the two clock gates' enables, with 253 and 319 ps of setup.

The upper bound on the offsets is skew. The group is the early end of ``core_clk``, and flat skew across both
levels must stay within 100 ps. With T0 96 ps ahead by the flow's estimate, flat skew read 98.3 ps (run a12 of
the record Attempts of release 1.2), so the asked offset was lowered to 88 ps. In release 1.2 T0 leads by 87.3
ps, and flat skew reads 92.2 ps at the slow corner (68.8 ps at the fast), from ``u_intake.head_addr[277]`` at
392.2 ps to a register file's write clock in ``u_bank3`` at 484.4 ps. In release 1.3, with the spare flops
among the sinks, T0 leads by 82.2 ps and T1 by 51.0 ps by the flow's estimate, and flat skew reads 81.3 ps
at the slow corner (59.2 ps at the fast), from ``u_intake.head_addr[73]`` at 425.1 ps to a drain buffer
register of the spine at 506.4 ps. That is also the insertion delay from the corner, against the limit of
595 ps.

Below its tap, a path that leaves the group has no clock path in common with its capture register. It loses
the offset and also the credit for the derates' pessimism on the part of the tree below the tap, which a path
between two registers of one branch keeps (design review, P3). The layout's hold repair runs on global routes
with the taps in place, so it counts that loss, and the routed top is repaired once more on its extracted
wires with the tree locked, at the same margin of 10 ps. In release 1.2 the worst hold at the fast corner was at
the intake pins, +6.7 ps at sign-off where the layout's own extraction put the path at 10 ps or more, so it
got no hold buffer. That extraction had about 5% less capacitance on the early branch's clock nets than
sign-off's. From release 1.3 the routed repair and the final report time on sign-off's extraction and hold is
repaired once more on it (record Comparison of the flow's timing and sign-off's on the early group's paths).
Release 1.3's top reads +9.9 ps at sign-off, where the flow reads 10.0 ps, and +9.6 ps flat.

The taps are made once the tree and trunk are built. Each part's clock gate is moved from its leaf buffer to
a tap buffer (``clock_early_head``, ``clock_early_t1``) placed beside the driver of a net higher up the gate's
own branch, near the foot of the spine. Beside the driver the buffer adds only its input to the tree's net,
and the long wire to the gate is its own. A tap buffer placed at the gate instead delayed every balanced
register by about 18 ps (record Attempts of release 1.2). The flow tries every net of the branch within reach
and four buffer sizes, and keeps the pair closest to the asked offset while the balanced registers' mean
stays in place. The offsets are set in the top's flow settings.

Constraints of the early group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early branch is declared as a generated clock, ``core_clk_early`` (``core_clk`` divided by 1), at the tap
buffers' outputs (``clock_early_*/Y``). It is created only once the taps exist. The sign-off command's
``at_mean_arrival`` and its own port-budget check count port delays from the mean arrival of a clock's
registers, and sign-off restates the budgets against that mean with a tolerance of only 1% of it. In
``core_clk`` the group would move the mean, and with it the reference pin of every port delay, by its share.
As a clock of its own it leaves the mean of ``core_clk`` to the balanced registers, so the reference pin is
chosen among them, as in the earlier releases (design review, P4). The intake's constraints are unchanged,
with a minimum input delay of 0 ps.

The constraints by mode hold no session test. The early branch's clock stands in a file of its own
(``constraints/hailstone_ct_early.sdc``), which each mode's file reads after ``core_clk`` and which declares
the clock wherever the taps exist. In a timing session with more than one corner the timer gives a generated
clock the latency of one corner at every corner, so the layout flow's stages that load both corners give the
early branch back to ``core_clk`` right after reading the constraints, in the flow's own scripts. Sign-off
times each corner in a session of its own, where the two forms time every path the same, to 0.1 ps on
release 1.2's tree. The hand-off constraints leave the group in ``core_clk``, with their reference pins
written out as resolved, so they hold only SDC commands and time the same in one- and several-corner
sessions (Integration notes).

A single clock, with the group inside ``core_clk`` in the project's constraints too, was not taken (design
review, Q5). The mean arrival from which the port delays count, and the reference pin with it, would move
with the offset, as described above, while the offset is already held by the skew limit.

The top's sign-off configuration gives ``core_clk_early`` the period and uncertainties of ``core_clk``, and
lists the 840 registers of the group, with the reason, as registers clocked apart for the timing of the pins.
The banks' budgets are unchanged, and flat timing finds none of the 1,348 bank ports over its budget.

RTL freeze
----------

The RTL is frozen at commit d5a2456 ("Assertions wait for the first reset"), after both levels had been routed
and judged by the sign-off command. From here an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

Five changes have been made since. Commit 2596e0c registers the banks' ``ins_credit`` and ``sts_*`` at the top,
for the budget overruns that the flat timing of the first routed assembly showed (see Insert credits). The
bank's RTL was unchanged from the freeze until release 1.3, which adds its four spare inputs and four spare
outputs (design review, Q4). Release 1.1's change of the folds was first a patch applied to a
copy, and is now in ``rtl/`` with its reference model and tests (Release 1.1). Release 1.2 changes no RTL, and release 1.3 changes no function.
After release 1.4, the bank's arbiter counts a cycle in which a drain is held for the insert beside it as
refused, and the reset synchronizers assert on the clock as well as release, for the two faults in the
design review (Faults found after release 1.4).

Release 1.1
-----------

Release 1.1 changes the bucket and signature folds of the merge stage (T1), and nothing else. In release
1.0 the bucket fold XORed the same bit pairs of the line tag as the bank fold, so for one warp and tag the
lines of a bank reached only 16 of its 64 buckets, and the signature only 64 of its 256 values. A divergent
load, whose 32 lanes fall on 32 different lines, puts about eight lines into each bank, and with 16 buckets of
two ways a third line in a bucket goes to the victim buffer far more often than 64 buckets would allow.
Release 1.1 rotates each group of the key before the XOR and fills the key's spare top bit with a bit of the
line tag (interface document, Hash folds). For any warp and tag, bank, bucket and signature are then 16
independent bits of the line tag, so a bank's lines spread evenly over all 64 buckets and, within a bucket,
over all 256 signatures. Each bucket bit still takes eight terms and each signature bit six, and the folds'
logic depth in the synthesized netlist is five cells in both releases.

The banks take bucket and signature as inputs, so they are used exactly as released. The change was made as
an engineering change order (ECO) on release 1.0's routed top. Release 1.0's RTL, testbench and scripts stayed
as they were and rebuilt its database, and the RTL and test changes were patches that make applied to a copy.
The ECO script copied the fan-in cones of the 112 changed registers (``t1_bucket`` and ``t1_signature`` of
the eight lanes) from the patched netlist into the routed database, with one tap buffer beside each register
that feeds them, so that the intake head's critical nets saw one small load instead of several gates. It then
removed every cell that drove nothing, placed the new cells with the old ones locked, routed the changed nets
and repaired timing on the extracted wires, with the layout tool's crosstalk cures on and the clock tree
locked. Its sign-off configuration held the top's limits, a frozen table against release 1.0's routed top
(pins, pin order, outline and clock tree) and its own targets.

After the release, the patches were folded into the sources (``rtl/``, ``tb/`` and ``tests/``), and the ECO's
configuration and patches were retired. The ECO scripts in ``eco/`` stay as the flow for a next functional
change. They last ran for release 1.1.

Release 1.2
-----------

Release 1.2 changes no RTL and no bank. It lays the top out again from release 1.1's sources, and uses the
four banks exactly as released in 1.0: their GDS (write times aside), DEF, netlist, extraction, LEF and
Liberty equal release 1.0's. The outline and all 531 top pins, in order, are release 1.1's.

Release 1.1's top carried about 2,150 hold buffers, most of them between the intake pins and T0, and its
repair with the crosstalk cures on added 1,824 cells. The diagnosis of a layout of release 1.1's structure
with the cures on at every stage found two causes (record Diagnosis of the top's intake hold, T0's paths and
the crosstalk cures). The intake's hold need came from the clock, and is now met by the early group
(Clocking). The cures buffer long nets, 3,073 nets with 3,816 buffers at global route in that layout. Nine
in ten of them neither meet a bank pin nor cross a bank, since they are long nets of the spine among the
banks. Whether a net is cured depends on its length against its driver's strength, and 1,087 of the cured
nets were driven by the timing-driven placer's own buffers, sized for ideal clocks.

Release 1.2 also has a power target, at most release 1.1's 125.0 mW at TT on the workload. With release 1.1's
bench the bank reads 29.70 mW instead of 29.63 mW, so the four banks take 118.81 mW and the top may use
6.19 mW. Run a13 of the record Attempts of release 1.2, with the early group in place, read 125.39 mW, and
most of its top's share was in the flops and the clock tree.

The layout flow of the top changed as follows:

- T0's beat fields and T1's data registers are clocked early from taps of the tree, and the scan re-order
  takes each of the two parts as one clock group.
- The tree is built from buffers of at most ``BUFx12f``, with a ``BUFx12f`` root for each clock net. It has
  317 buffers and takes 1.64 mW, against 1.97 mW in run a13.
- The crosstalk cures run at placement, at the clock tree and in the repair at global route (the ECO's repair
  already had them).
- Placement keeps none of the timing-driven placer's own buffers, and repair may size scan flops within their
  family.
- At global route, cells on paths with more than 45 ps of setup slack are given back for power before setup
  and hold are repaired.
- At global route, hold is repaired once, after the electrical repair, whose buffers speed up short paths.
  The repair keeps nothing in hand at ends that already meet its margin, which stays at 10 ps.
- A last stage repairs the routed top on its extracted wires with the clock tree locked. It keeps a hold
  margin of 10 ps and holds setup above 45 ps, since the top's sign-off target for setup is +44.7 ps, and
  gives back power above that margin. It ends the hold misses that detailed routing leaves.

The top's own cells take 6.08 mW, of which the flops take 3.10 mW, the clock tree 1.64 mW and the cure
buffers 0.66 mW. With the banks, the table takes 124.9 mW.

The cures are not free. In release 1.1's flow they raise the placed cells at global route from 19,400 to
23,112 (+3,712), and setup at global route reads +32.5 ps with them against +30.7 ps without. In release 1.2's
layout they add 401 buffers on 217 nets at placement, the electrical repair's own among them, and 3,637
buffers on 3,267 nets at global route. The final top has 4,011 electrical repair cells. Pin assignment cannot
remove a cure. In the diagnosis, 389 of the 3,073 cured nets met a bank pin (14 of them also crossed a bank),
and they were cured for their run in the spine and for their drivers, mostly the bank's own output buffers
and single inverters (design review, P5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top placed cells, taps and end caps aside
     - 21,655
     - 20,335
   * - Hold buffers at the top
     - about 2,150
     - 126
   * - Setup at SS, top sign-off
     - +39.4 ps
     - +55.0 ps
   * - Setup at SS, flat over every endpoint
     - +22.1 ps
     - +47.4 ps
   * - Hold at FF, top sign-off and flat
     - +12.4 ps, +11.5 ps
     - +6.7 ps, +8.5 ps
   * - Flat skew and insertion delay at SS
     - 25.4 ps, 463.0 ps
     - 92.2 ps, 484.4 ps
   * - Mean arrival of ``core_clk`` at its balanced registers, SS and FF
     - 450.3 ps, 271.0 ps (5,009 registers)
     - 470.2 ps, 281.6 ps (4,169 registers)
   * - Power at TT on the workload
     - 125.0 mW
     - 124.9 mW

The mean arrival is about 20 ps later because the tree is built from smaller buffers. Release 1.1's figure
comes from its hand-off constraints, rebuilt from commit 358474e. Every slack and power figure rests on the
register files' typical-only views, so the figures are estimates. The release 1.2 figures are those of the
layout of commit 502fcb8 (run a23). Each attempt on the way, with its figures, is in the record Attempts of
release 1.2.

Release 1.3
-----------

Release 1.3 lays spare cells into both levels, so that a fix after tape-out can be made in metal alone, and
gives the bank four spare inputs and four spare outputs (Spare cells). It changes no function and no pin of
the top. The bank's spare pins stand on the east edge beyond the last pin of the insert group
(``spare_in[1:0]``, ``spare_out[1:0]``, at the insert group's step of 0.24 um) and beyond the last pin of the
drain group (``spare_in[3:2]``, ``spare_out[3:2]``, at its step of 0.336 um), so every other pin keeps release
1.0's place, layer and order, and both orientations still meet the spine as before. The bank's outline,
107.46 x 97.74 um, is now a setting of its floorplan, since the netlist synthesized from release 1.3's
sources would have asked for one row pair less. At the top each spare input has a tie-low cell of its own,
and each spare output is left open, until a metal-only fix uses them.

A metal-only fix goes through a stage of the ECO flow (``eco/metal_fix.tcl``). The fix is given as new gates
and the pins they join. The stage maps each gate to the nearest free spare of its kind within 50 um of every
net it joins, records the allocation, moves only pins between nets, adds, moves, resizes and removes no cell,
runs no repair, keeps the layout tool's crosstalk cures off and routes only the touched nets. One trial at
each level, on a scratch copy of release 1.3's routed layout, passes the sign-off command's frozen check with
the base layers, pins, pin order and outline kept, and its netlist is proved equal to its patched RTL (record
Metal-only trials of release 1.3). A spare AO22 with its wire adds 51 to 67 ps at SS in those trials, so the
setup floors of +50 ps at both levels and +44.7 ps flat hold room for one gate on most paths, but not on a
path that holds only the floor.

The top's last repair now times on the sign-off command's own extraction and repairs hold once more on it,
since the layout tool's extraction put about 5% less capacitance on the early branch's clock nets and left
release 1.2's intake hold at +6.7 ps where the flow read 10 ps (Clocking). The constraints by mode hold no
session test, and the hand-off constraints are plain SDC with the early group in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Spare cells, bank and top
     - none
     - 240 in 16 islands, 225 in 15 islands
   * - Top placed cells, spares, taps and end caps aside
     - 20,335
     - 20,486
   * - Hold buffers at the top
     - 126
     - 175
   * - Setup at SS: bank, top sign-off, flat
     - +71.6, +55.0, +47.4 ps
     - +73.9, +54.5, +54.5 ps
   * - Hold at FF: bank, top sign-off, flat
     - +11.2, +6.7, +8.5 ps
     - +12.1, +9.9, +9.6 ps
   * - Flat skew and insertion delay at SS
     - 92.2, 484.4 ps
     - 81.3, 506.4 ps
   * - Power at TT on the workload
     - 124.9 mW
     - 125.42 mW

The figures are those of release 1.3's build (record Release 1.3), on the register files' typical-only views,
so they are estimates. The spares' own cells take 0.095 mW, almost all in the flops' clock pins. The bank's
SRAM clock buffers are now fed one level higher in its tree, since the SRAMs had become its latest sinks
(record Clock tree of the bank). The balanced registers' mean clock arrival at the top is later than in
release 1.2 (Integration notes, Clocking). Of its 27.4 ps at SS, 7.3 ps come from the final extraction being
sign-off's, and 20.1 ps from a tree with one more buffer on most paths below its fourth level, which the tree
builder made from release 1.3's placement and bank views (record Clock tree: gated leaves and the mean clock
arrival at 1.1 GHz, section Release 1.3's mean against release 1.2's).

Release 1.4
-----------

Release 1.4 adds a faster speed grade of the same block. Both levels are closed at 1.1 GHz, a period of
exactly 909 ps, at SS, 0.63 V, 100 C with 5% OCV and the same uncertainties (30 ps setup, 8 ps hold), and
stay signed off at 1.0 GHz. One layout of each level is built at 909 ps and serves both grades. Synthesis,
placement, the clock tree and every repair see 909 ps, and sign-off judges the same GDS once with each
grade's configuration. The function, the bench, the outline of each level and every pin stay as in release
1.3.

The constraints take the core period from ``CORE_PERIOD``, which each sign-off configuration sets for its
modes, 1000 or 909 ps. The period is written as exactly 909 ps, because 1e6/1100 ps would miss the grade's
0.909 ns by more than the limits' tolerance. The top's port delays stay in ps as the requirements give them
(400 ps on intake inputs, 450 ps on ``l1_ready``, 500 ps on ``in_ready`` and the L1 requests), since the
neighbours' own delays do not shrink with our clock (design review, G3). The register port and scan shift
do not change. The bank's port budgets are derived again for the grade in the budget notes (Bank port
budgets, section Functional mode), 480 ps in and 520 ps out, and flat timing checks them at both grades. Each
top configuration names the bank report of its own grade, so that the top's power, drop and levels check
read the bank run of the same grade (design review, G2).

Where the time went
~~~~~~~~~~~~~~~~~~~

Release 1.3's layouts, judged as they stood at 909 ps, missed setup by 17.1 ps in the bank and 36.5 ps at
the top and flat, and the register file paths at the kit's slow ratios by 28.7 ps (an estimate). Every miss
was sorted by cause (record Release 1.3's layouts at 1.1 GHz). None was a late gated launch, and wire took at
most 2% of any failing path. Most were RVT cells on paths of 18 to 25 cells that the netlists, synthesized and
repaired for 1,000 ps, had left in place. The top's worst were 12 logic-depth misses into the L1 stage's
oldest stamp, whose cone already had three quarters of its delay in LVT.

What changed
~~~~~~~~~~~~

Synthesis and every repair now target 909 ps, since the whole layout flow runs with ``CORE_PERIOD`` at 909.
That alone closes both levels with RVT and LVT cells. The placement settings are release 1.3's, the register
files stay on the west edge of the bank, and the RTL is unchanged.

At both levels the tree now counts the clock gate's own delay on gated branches. The tree builder sizes the
first buffer behind a clock gate as if the gate were one of its buffers, so an ``ICGx1`` that drives a
``BUFx24`` takes 42 to 45 ps against the 38 ps that the tree counted. After the tree is built, every gate
whose registers arrive more than 3 ps after the ungated registers' mean gets a smaller first buffer, chosen by
the timer among the tree's buffers to bring them nearest that mean. Early branches are left alone: trimming
them with larger buffers as well cost the bank about 9 ps of final setup in three runs (record Clock tree:
gated leaves and the mean clock arrival at 1.1 GHz). At the top the trim runs before the early taps are made.
In the release 1.4 run the bank's tree trimmed 25 of its 340 gated branches, and its latest gate group moved
from +14.1 to +3.5 ps after the ungated mean by the tree stage's estimate, while the earliest stayed at -10.5
ps. At the top no branch lay more than 2.5 ps after the mean, so none was trimmed.

The top's routed repair chooses the flavour of the trunk buffers, one at most every 50 um, five in all. The
neighbours are clocked to the balanced registers' mean arrival, which the integration notes publish, and the
tree below the root moved that mean by 10 to 30 ps from one placement to the next. On sign-off's extraction, the repair tries the first
*n* trunk buffers from the corner in RVT, which adds delay mostly at the slow corner, or in SLVT, which
takes it off, with the rest in LVT, and keeps the choice that brings the mean nearest release 1.3's (533.1 ps
late at SS and 283.3 ps early at FF, as the flow reads release 1.3's final top). A flavour keeps the cell's
footprint and pins, so no wire changes. In the release 1.4 run, with three trunk buffers 80 um apart, the
first two took RVT, and the flow read the mean at 537.0 ps late at SS and 286.9 ps early at FF. On the
repaired layouts all five stay LVT, at 529.7 ps and 282.4 ps.

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells on failing paths may take LVT or SLVT, chosen by slack, and SLVT may be at most 35% of each level's
cells, spares, taps, fill and decaps aside. Synthesis and the repairs draw logic from the thresholds in the
flow's ``VT`` setting and choose among them by slack. The setting stays RVT and LVT, as in release 1.3, since
both levels close with them. The only SLVT cells that the flow can place are trunk buffers, when the routed
repair chooses that flavour. ``make release-targets`` states each level's share and fails above 35%. Letting
the tree stage's setup repair take SLVT was tried at the top. It added 435 buffers there and took the flow's
routed setup estimate from +47.3 to +26.7 ps, so it was not kept. The tree stage's setup repair at the top now
sizes and rebuilds logic but adds no buffers, since its estimate on placement reads about 30 ps worse than the
one on global routes that follows.

.. list-table:: Thresholds of the final netlists, spares, taps, fill and decaps aside (release 1.4 run)
   :header-rows: 1

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
   * - bank
     - 25,063
     - 21,989
     - 3,074 (12.3%)
     - 0 (0%)
   * - top
     - 21,083
     - 17,252
     - 3,831 (18.2%)
     - 0 (0%)

Power
~~~~~

Power at TT on the workload rises with the clock. Release 1.3 took 125.42 mW at 1.0 GHz, of which 36 mW are
the 3 mW counted for each of the 12 register files, which do not scale. The other 89.42 mW scale to
98.36 mW at 1.1 GHz, so the table would take 134.4 mW. The grade may add 2% for faster cells, upsizing and
leakage, which gives the budget of 137.0 mW at 1.1 GHz. At 1.0 GHz the same 2% on 125.42 mW gives 127.9 mW.
Each grade's workload runs at that grade's period. Static IR drop is checked at the grade's power, within 2%
in a bank and 3% flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS, 1.1 GHz: bank, top sign-off, flat
     - -17.1, -36.5, -36.5 ps
     - +42.8, +50.1, +34.3 ps
   * - Setup at SS, 1.0 GHz: bank, top sign-off, flat
     - +73.9, +54.5, +54.5 ps
     - +133.8, +135.3, +125.3 ps
   * - Hold at FF, both grades: bank, top sign-off, flat
     - +12.1, +9.9, +9.6 ps
     - +8.0, +10.2, +10.2 ps
   * - Register file paths at the kit's slow ratios, 1.1 GHz and 1.0 GHz
     - -28.7 ps, about +54 ps
     - +43.0 ps, +134.0 ps
   * - Flat skew and insertion delay at SS
     - 81.3, 506.4 ps
     - 91.6, 514.0 ps
   * - Mean arrival of the top's balanced registers, flat, SS and FF
     - 497.8, 303.6 ps
     - 500.2, 308.2 ps
   * - Top placed cells, spares, taps and end caps aside, and its hold buffers
     - 20,486 and 175
     - 21,083 and 129
   * - Bank placed cells, spares, taps and end caps aside
     - 24,973
     - 25,063
   * - Power at TT on the workload
     - 125.42 mW at 1.0 GHz
     - 125.03 mW at 1.0 GHz, 133.59 mW at 1.1 GHz
   * - Flat static IR drop, worst rail
     - 1.41%
     - 1.38% at 1.0 GHz, 1.48% at 1.1 GHz

The release 1.4 figures are those of the release 1.4 run, from a clean clone of commit cb3cc1a (record
Release 1.4). Release 1.3's figures at 1.1 GHz come from its layouts judged at 909 ps (record Release 1.3's
layouts at 1.1 GHz). Every slack, power and drop figure rests on the register files' typical-only views, so
all are estimates. The mean arrival is measured flat by ``make mean-arrival``, midway between early and late,
against release 1.3's figures by the same measure, and stays within the 5 ps that the neighbours' clocking
allows (Integration notes, Clocking). The four banks take 4 x 29.67 mW of the top's power at 1.0 GHz and
4 x 31.66 mW at 1.1 GHz. Power at 1.0 GHz is below release 1.3's, although the netlists were built for a
shorter period.
