Hailstone-CT interface
======================

This is what the address unit, the L1 and software see of Hailstone-CT at its ports and registers. A
testbench should be able to check the design from this page alone. The plan in the specification explains
how the table is built, and the integration notes say how to connect it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz in functional mode (1.1 GHz in the 1.1 GHz speed grade), 100 MHz in scan shift.
       Every port but the register port is timed to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous. Asserted and released through a two-flop synchronizer.
   * - ``reg_clk``
     - in
     - Register port clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous. Asserted and released through a two-flop
       synchronizer, and through another in ``core_clk`` for the core side of the handshake.

Each reset must be held low across at least three rising edges of its own clock, with that clock
running. The two resets are independent. A core reset alone empties the table, drops every line in flight and returns
the registers to their reset values. It leaves the register port's front end alone: a request that is open
when the core reset arrives gets no ``reg_ack`` until the core side is out of reset, and is then served. A
request that the core side had already served before the core reset keeps its read data and completes
normally. A register reset alone returns the front end to idle with ``reg_ack`` low and keeps every register.
After a register reset the front end takes a new request only once the core side of the handshake is idle
again.

When ``core_rst_n`` falls at least a setup time before a rising edge E1 of ``core_clk``, the registers take
their reset values on E3, the third rising edge after the fall, or one edge later when the fall lies inside
the setup window of E1. A handshake of the intake or the L1 on E3 or before still completes: its beat is
dropped with those accepted before it, and a line taken on it is delivered. From E3 until the reset ends,
``in_ready`` and ``l1_valid`` are low. ``in_ready`` rises no later than the sixth ``core_clk`` rising edge
after ``core_rst_n`` rises (two synchronizer stages, the bank reset register and the registered ready), and
only once every bank is out of reset. A beat offered from the first cycle after the reset ends is accepted as
soon as ``in_ready`` is high.

The front end is idle, with ``reg_ack`` low and ``reg_req`` ignored, from the third ``reg_clk`` rising edge
after ``reg_rst_n`` falls until the reset ends, and ``reg_ack`` may still rise on the first two of those
edges. The core side of the handshake takes the register reset on the third ``core_clk`` rising edge after
the fall, and serves no request until its copy of the reset ends. A request still held when the register
reset ends is then served.

``reg_clk`` may stop while no register access is open, and ``core_clk`` while no access is open and the table
is idle.

Intake
------

The address unit sends one quarter warp per beat on a valid/ready handshake. A beat is accepted on a rising
edge of ``core_clk`` where ``in_valid`` and ``in_ready`` are both high. ``in_ready`` comes straight from a
flop. The address unit must hold a beat stable while ``in_valid`` is high and ``in_ready`` is low. It may
withdraw a beat that has not been accepted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_valid``
     - in
     - 1
     - A beat is offered.
   * - ``in_lane_valid``
     - in
     - 8
     - Bit *i* is set when lane *i* carries a load.
   * - ``in_addr``
     - in
     - 320
     - Physical byte address of lane *i* in bits ``40*i+39`` to ``40*i``.
   * - ``in_warp``
     - in
     - 6
     - Warp ID.
   * - ``in_beat``
     - in
     - 2
     - Which quarter of the warp this beat carries (lanes ``8*beat`` to ``8*beat+7`` of the warp). An
       instruction sends each beat index at most once.
   * - ``in_tag``
     - in
     - 8
     - Instruction tag.
   * - ``in_ready``
     - out
     - 1
     - The table accepts a beat on this edge.

A beat with no valid lane is accepted and produces nothing.

Lines, keys and merging
~~~~~~~~~~~~~~~~~~~~~~~

A lane's line tag is ``addr[39:7]`` (33 bits) and its sector is ``addr[6:5]``. The key of a line is its line
tag, warp ID and instruction tag. All lanes that share a key are collected into one L1 request, as long as
that line is held in the table.

Inside one beat, the valid lanes with the same line tag are merged first: the lowest such lane leads the
line, and the line's sector mask and lane mask are the OR of its lanes' sectors and lane bits. Each leader then
becomes one insert into the bank of its line. An insert whose key is already held merges into that line (its
sector mask and its lane bits are ORed in). Otherwise it allocates a new line.

Hash folds
~~~~~~~~~~

The folds are fixed so that a reference model can predict bank and pass assignment. The key of a line is
``key = {tag[7:0], warp[5:0], line[32:0]}`` (47 bits). Release 1.1 changed the bucket and signature folds,
and release 1.0 is given below for the hardened copies that carry it. The bank fold is the same in both.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Fold in release 1.1
   * - bank
     - 2
     - XOR of ``line[2k+1:2k]`` for k = 0 to 15, XOR ``{1'b0, line[32]}``
   * - bucket
     - 6
     - With ``kb = {line[32], key}`` (48 bits), bit *j* is the XOR over k = 0 to 7 of ``kb[6k + (j+k) mod 6]``
   * - signature
     - 8
     - With ``ks = {line[0], key}`` (48 bits), bit *j* is the XOR over k = 0 to 5 of ``ks[8k + (j+k) mod 8]``

In words, the key is cut into 6-bit groups for the bucket and 8-bit groups for the signature, group *k* is
rotated right by *k* bits, and the groups are XORed. For one warp and tag the bank, bucket and signature
together are 16 independent bits of the line tag, so the line tags of one bank spread evenly over its 64
buckets, and within one bucket over all 256 signatures. For example, with warp 0 and tag 0 the line tags 0x5
and 0xA both fall in bank 0, their buckets are 5 and 10, and their signatures 0x01 and 0x0A (line[0] of 0x5 is
the signature key's top bit, which lands on signature bit 2 and clears it).

Release 1.0 used ``key48 = {1'b0, key}`` without rotation: the bucket was the XOR of ``key48[6k+5:6k]`` for
k = 0 to 7, and the signature the XOR of ``key48[8k+7:8k]`` for k = 0 to 5. Its bucket fold XORs the same
bit pairs of the line tag as the bank fold, so for one warp and tag a bank's lines reached only 16 of its 64
buckets, and the signature only 64 of its 256 values.

The bank depends on the line tag alone, so four consecutive lines whose tags are aligned to four land in four
different banks. The bucket also depends on warp and tag, so one line that many warps load spreads over
buckets.

Passes
~~~~~~

At most two lines of one beat enter each bank per cycle. For each bank, the beat's leaders that fall in it
are taken in ascending lane order, and the *n*-th of them (counting from 0) goes in pass ``n / 2`` as slot
``n % 2``. A beat needs as many passes as its fullest bank needs, from one to four. Passes of one beat take
consecutive cycles, and beats pass in the order in which they were accepted.

Every line of a beat reaches its bank's input queue within 11 ``core_clk`` cycles of the beat's acceptance:
five cycles for a single-pass beat, plus the extra passes of the beat ahead and of the beat itself.
``in_ready`` drops in the cycle after a beat that needs more than one pass is seen, so at most one beat waits
behind such a beat, and ``in_ready`` is high only while every bank's input queue has room for two
worst-case beats beyond the lines already in flight, so an accepted beat never waits for queue space.

Throughput
~~~~~~~~~~

The table accepts one beat per cycle as long as each bank gets at most one line per beat, new lines arrive no
faster than one per cycle, no insert's signature matches that of another line held in a way of its bucket,
no insert finds its bucket and the victim buffer full, ``l1_ready`` stays high and ``CONTROL.ENABLE`` is set.
Each bank must also get at most six new lines in consecutive cycles, at any rate of new lines. Bucket and
signature follow from the key (Hash folds). The testbench measures this with a random sustained workload and
with instructions interleaved beat by beat, two to six at a time with lines in two banks and in four. It
also holds groups of seven and eight instructions with lines in two banks to the same rate, beyond the
condition, and only reports them with lines in four banks.

Outside these conditions intake may fall below one beat per cycle, but no lane is lost and lines still leave
oldest first. A drain that waits for the read port goes after at most 511 refused cycles.

L1 requests
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``l1_valid``
     - out
     - 1
     - A line is offered. Held with its fields until taken.
   * - ``l1_line``
     - out
     - 33
     - Line tag, ``addr[39:7]``.
   * - ``l1_sector``
     - out
     - 4
     - Bit *s* is set when some lane of the request falls in sector *s*.
   * - ``l1_lanes``
     - out
     - 32
     - Bit ``8*beat+lane`` is set for every lane of the warp in the request.
   * - ``l1_warp``
     - out
     - 6
     - Warp ID.
   * - ``l1_tag``
     - out
     - 8
     - Instruction tag.
   * - ``l1_ready``
     - in
     - 1
     - The L1 takes the line on this edge.

``l1_valid`` and every ``l1_*`` field come straight from flops. Once raised, ``l1_valid`` stays high with
the same fields until a rising edge with ``l1_ready`` high.

Every lane accepted with a valid bit leaves in exactly one L1 request, with its sector in the sector mask. No
request is empty. Lanes of one key leave in a single request when they all reach the table while the line is
held. A line that has already left starts a new line, and a later request of the same key carries only the new
lanes.

Hold window and order
~~~~~~~~~~~~~~~~~~~~~

A new line takes a stamp, the value of a 12-bit counter in the cycle in which its first insert is steered to
its bank. Every pass has its own stamp, and a later pass always has a later stamp. The counter advances in
every cycle except those in which ``l1_valid`` is high and ``l1_ready`` is low, and also once for each pass
steered during such a cycle. A line is held until the counter has advanced ``HOLD`` times past its stamp, or
while ``CONTROL.FLUSH`` is set. Held lines are not sent. A line therefore never leaves before ``HOLD``
cycles after the acceptance of the beat that allocated it. With ``l1_ready`` high and no other line in the
table, a line is offered max(``HOLD``, 5) + 8 cycles after its beat is accepted, or 13 cycles with ``FLUSH``
set.

Lines leave oldest first. The order is that of the pass that allocated each line, then bank index, then slot.
The testbench can compute it from the beats: the allocating insert of a request is the one from the earliest
beat among its lanes. A line waits behind every older line, held or not, so clearing ``FLUSH`` or raising
``HOLD`` can delay younger lines but never lets them overtake.

When the L1 stalls the order is unchanged. So that the 12-bit counter cannot wrap past a live line,
``in_ready`` is also low while the oldest line in the table is 1024 or more counter steps old. This only binds
during a long L1 stall with intake still offered.

Reuse of warp and tag
~~~~~~~~~~~~~~~~~~~~~

The address unit must not reuse a pair of warp ID and instruction tag while lanes sent with it are still in
the table. A pair is free again once every lane accepted with it has appeared in an L1 request (offered on
``l1_valid``, taken or not). The address unit can know this by counting the lanes of the instruction in the
``l1_lanes`` of requests that carry its warp and tag. A reused pair would merge the second instruction's lanes
into the first's request.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request. Raised with the fields below, held until ``reg_ack`` rises, then dropped.
   * - ``reg_write``
     - in
     - 1
     - Write when set, read when clear.
   * - ``reg_addr``
     - in
     - 8
     - Register address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge. Rises once the access is done, falls after ``reg_req`` falls.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high.

The port uses a four-phase handshake on ``reg_clk``: ``reg_req`` rises, ``reg_ack`` rises, ``reg_req``
falls, ``reg_ack`` falls. The fields must be stable while ``reg_req`` is high. A new request may start once
``reg_ack`` is low. ``reg_ack`` rises at most six ``reg_clk`` cycles after ``reg_req`` rises, at the rated
clocks, and a write takes effect in the core domain before ``reg_ack`` rises. Addresses not listed read as
zero and ignore writes, and are still acknowledged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - read/write
     - 0x1
     - Bit 0 ENABLE: the table accepts beats. Bit 1 FLUSH: every held line may leave. Other bits read 0.
   * - 0x01
     - HOLD
     - read/write
     - 0x40
     - Bits 7 to 0: the hold window in counter steps. Other bits read 0.
   * - 0x02
     - LIVE
     - read only
     - 0
     - Bits 9 to 0: lines held in the four banks, not yet sent up to the L1 stage.
   * - 0x03
     - BEATS
     - read, write clears
     - 0
     - Beats accepted.
   * - 0x04
     - REQUESTS
     - read, write clears
     - 0
     - L1 requests taken.
   * - 0x05
     - ALLOCATIONS
     - read, write clears
     - 0
     - Lines allocated, in ways and victim entries.
   * - 0x06
     - MERGES
     - read, write clears
     - 0
     - Inserts that merged into a held line.
   * - 0x07
     - VICTIMS
     - read, write clears
     - 0
     - Lines allocated in a victim entry.
   * - 0x08
     - OVERFLOWS
     - read, write clears
     - 0
     - Inserts that found bucket and victim buffer full and waited for a drain.

The counters are 32 bits and wrap. A write to a counter clears it, and a clear wins over an event in the same
cycle. A write to CONTROL or HOLD applies from the cycle after the core side performs it. Clearing ENABLE
stops intake at the next edge, while held lines still leave. Every inserted lane of a beat is counted once as
an allocation or a merge, so ALLOCATIONS plus MERGES equals the number of inserts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - One line in several lanes of a beat
     - One insert, led by the lowest lane.
   * - The same key in consecutive beats, or in a beat right behind
     - The later insert sees the earlier one and merges into its line, whatever the bucket and cycle.
   * - An insert meets the drain of its own line in the bank
     - Either the insert merges before the line is sent and its lanes leave with it, or the line is sent
       first and the insert starts a new line. Its lanes are never lost. Which one happens depends on timing.
   * - A bucket is full
     - The line goes to a free victim entry. A later insert of the same key finds it there, even when a way
       of its bucket has freed in the meantime.
   * - Bucket and victim buffer full
     - The insert waits for a drain, and the inserts behind it in that bank wait too. Nothing is lost and the
       order is kept.
   * - Two banks hold lines with the same stamp
     - The lower bank index leaves first.
   * - FLUSH cleared while lines are leaving
     - Younger lines wait for older held lines.
   * - Register write against intake
     - A change of HOLD or FLUSH applies from the cycle after the core side performs the write. Lines already
       sent are unaffected. Held lines are tested against the new value, so lowering HOLD or setting FLUSH
       can release them at once, and the exact line that first sees the new value is free.
   * - Register access against a core reset
     - An open request is served after the reset. A write performed before the reset is overwritten by
       the reset values.
   * - Register access against a register reset
     - The access is abandoned, with ``reg_ack`` low. The core side may or may not have performed it.
   * - Register access against both resets
     - The access is abandoned, and every register keeps its reset value.
   * - Register access that meets either reset, or both
     - A write is performed whole or not at all. A read is answered with the whole value of the register, or
       not yet answered.
   * - Core reset in mid-traffic
     - Every beat accepted before the reset is dropped, with no L1 request after it. Lines already
       taken by the L1 are unaffected.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 9
     - Chain inputs. Chains 0 to 7 are ``core_clk`` chains, chain 8 holds the ``reg_clk`` flops.
   * - ``scan_out``
     - out
     - 9
     - Chain outputs.

Chain *k* (0 to 7) runs through the top's own segment, then through chain *k* of ``u_bank0`` to
``u_bank3``, and ends on one top flop, so that no bank drives a scan output directly. Scan flops are
inserted and stitched in the layout flow. The scan outputs are low in the RTL, and in the layout they show
the last flop of each chain, so in functional mode their value carries no meaning.
