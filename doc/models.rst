Bank protocol models
====================

The bank's job is an ordering and replay protocol: inserts merge into held lines, overflow and retry, and
lines drain to the L1 oldest first across four banks. We checked this protocol in two small Murphi models,
written from the plan at the same time as the bank RTL rather than before it. Their findings therefore
reached the specification and the RTL afterwards (the stamp window below), or confirmed what the RTL had
already chosen (the report of queued inserts). ``murphi/bank_messages.m`` holds the messages between the
top and the banks up to the L1 port. ``murphi/bank_pipeline.m`` holds one bank's read-merge-write pipeline cycle by cycle. Both
are checked with Rumur (Debian package ``rumur``, version 2025.02.02), whose generated C is compiled with
``cc -O2 -mcx16`` and run on four threads. ``make model`` builds and runs both into ``build/model/`` and fails
on any error, on a cover that is not reached, on a liveness failure and on a run longer than five minutes. It
is not part of CI.

Each model checks ownership (a key lives in at most one place, a way or a victim entry), data (every lane
inserted is held in exactly one place until it reaches the L1, and reaches it once), order and deadlock. Deadlock
is checked as liveness: from every reachable state the model can reach a state in which every lane has
reached the L1 and the table is empty. Covers make each run fail if it no longer reaches the situations that
the checks are about, such as an overflow, a pass steered during an L1 stall or a read that met a write.

Message model
-------------

The top steers passes into two banks, each with a two-entry input queue, one way, one victim entry, a drain
queue and one drain credit. Every message is in flight until its receiver takes it: the pass into a bank,
``ins_credit``, the drained line on ``drn_*`` and ``drn_credit``. A receiver that gets a message it has no
room for stops the run with an error (an insert without queue credit, a credit beyond the queue or buffer
depth, a drained line without drain credit). A bank commits its queue head by merging, placing it in the way
or the victim entry, or by overflowing and waiting for its next drain. The top holds one drain buffer entry
per bank, the L1 stage and its output register, the stamp counter, ``CONTROL.FLUSH`` and an L1 that can
refuse a request for any number of cycles.

Bank 0 has three keys that share its bucket and bank 1 has one, with three passes in all, each of one or two
lines. Key 0 has two beats, so it can merge and can start a second line after its first has left. The
hold window is two counter steps. With one step the case below in which clearing ``FLUSH`` lets a younger
line pass could not occur, because a held line could then only share its stamp with the line passing it.
Stamps are kept as counter steps since the stamp, compared as 3-bit stamps by the sign of their difference.
Outside a stall the counter may run at most two steps past the oldest live stamp. This stands for the
bounded wait of a line while the L1 takes lines, which this model does not time.

``in_ready`` is low while the oldest live line is two or more steps old, a quarter of the stamp range as in
the design. The top registers ``in_ready``, and the L1 stage registers the oldest live stamp, taken from its
output register, else from the oldest of the buffer heads and the reports. At 3 bits this window equals the
hold window, so in the model ``in_ready`` also falls in normal traffic once a line has waited its hold. The
design, whose hold window is at most 255 steps, never does that.

Each bank reports the oldest of its unsent lines and of its inserts not yet committed: the queue head, or
with the queue empty, the pass in its boundary register. The top writes a pass straight into that register.
Order is checked against the steering order of the passes, kept beside the stamps for the checks only. When
the L1 stage loads a line into its output register, no line held in a bank, on the drain path or in a drain
buffer, and no insert in a queue or a boundary register, may come from an earlier pass.

Pipeline model
--------------

One bank, cycle by cycle: the input queue (three entries, two writes per cycle), the arbiter, P0 and P1, the
valid and signature flops of two buckets with two ways each, SRAM A and B as one word per way and SRAM C by
halves, one victim entry, the drain queue, the forward register and the overflow retry. Each cycle the
environment writes up to two inserts of different keys into the queue, within the credits, and says whether
the drain queue head is eligible and has a drain credit. The SRAM returns the word from before a write on
the same edge, and a freed way's words are undefined in the model, so any use of stale data stops the run.

Keys 0 to 3 share bucket 0, key 4 is alone in bucket 1, and even and odd keys have one signature each, so
two keys in a bucket can match one signature. Keys 0 and 1 have two beats, seven inserts in all. A refused
drain may go ahead of the insert after two refused cycles instead of four, and must after three instead of
511. The count of reads owed to the drains is left out: whether the bank owes a read is a free input in every
cycle, so the model covers every order in which the count lets drains go. Order is checked by stamps in queue
order: the drain queue stays in stamp order, and no line leaves while an older one is held.

The arbiter is checked as well. The drain's wait never exceeds three, and a drain that is eligible with a
credit once its wait has reached three is issued in that cycle. Covers make the run reach a drain that goes
ahead of an insert that may merge into its location, a way drain that takes the read from an insert, a drain
refused past its wait and up to its limit, and a victim drain that reaches its wait through inserts that hit
its entry.

Results
-------

The message model's figures are from ``make model`` on 2026-12-20, which took 171 s in all with the
generation and compilation of both checkers. The pipeline model's are from ``make model`` on 2026-12-23,
after the count of owed reads went into the arbiter, which gave the message model the same states and rules
as before (44 s). Both runs used Rumur 2025.02.02 on four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Rules fired
     - Time
     - Result
   * - ``bank_messages``
     - 304 bits
     - 2,145,622
     - 10,421,334
     - 71 s
     - no error, every cover reached
   * - ``bank_pipeline``
     - 213 bits
     - 567,144
     - 4,793,632
     - 143 s
     - no error, every cover reached

The message model was first run with four passes, two beats for every key, writes of ``HOLD`` and stamps kept
as counter values. It passed ten million states in five minutes without finishing, so we cut it to the size
above. The pipeline model was first run with two victim entries, a fifth key in bucket 0 and a two-entry
queue. It took about 200 s, most of it in Rumur's liveness pass, which runs on one thread. That left too
little margin against the five-minute limit, so we cut it to one victim entry, which also left room for a
three-entry queue and a second key with two beats.

The previous version of the message model had 4-bit stamps, no window and a report of unsent lines only,
and explored 2,477,934 states in 76 s. Before its arbiter change, the pipeline model had 212 bits of state and
explored 438,530 states (1,880,672 rules) in 83 s in the run of 2026-12-20. The repaired arbiter lets a
drain go in cycles where the old hold kept it back, which gives the extra states (faults 20 and 23). With the
arbiter before the count of owed reads, it explored 557,324 states (2,369,636 rules) in 95 s. The free choice
of whether a read is owed doubles the rules fired, and the limit of three adds the states of a drain refused
past its wait.

What the specification must state
---------------------------------

Writing the models forced these decisions. The first and third were settled differently from what the
previous version of the message model assumed, and the model now checks them as settled.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - Each bank's oldest-line report also covers its inserts not yet committed: the oldest queue entry, or
       the pass in its boundary register when the queue is empty. Lines then leave in the order of the passes
       that allocated them.
     - With unsent lines only, a line leaves before an older insert that still waits in another bank's queue
       (fault 5). The boundary register never matters in the model, which steers a pass only when both
       boundary registers are empty (fault 21).
   * - The oldest-line report and the drained lines reach the L1 stage through the same number of registers.
     - A line that has left the bank but not yet reached its drain buffer is then still covered (fault 3).
   * - Stamps stay 12 bits. ``in_ready`` is low while the oldest live line is 1,024 or more counter steps
       old. The L1 stage registers the oldest live stamp from its output register, else its next-line
       register, else the oldest of the buffer heads and the reports.
     - A pass that only merges advances the counter and takes no room. Each live line takes up to four passes
       (one per beat). With 16 victim entries the banks hold 576 lines and 128 queued inserts, so one stall
       can see 4 x 576 + 128 = 2,432 passes while the oldest line stays in the table, more than the 2,047
       that the compare allows. The model wraps at 3-bit stamps without the window (fault 4), and when the
       registered stamp leaves out the output register (fault 22).
   * - The stamp counter advances once at the end of every cycle, except when the L1 stage held a refused
       line through the cycle and no pass was steered.
     - A counter that stops for the passes of a stall gives two passes one stamp (fault 1).
   * - The forward replaces, for the way that the last P1 wrote, its SRAM A or B word and its own half of
       SRAM C only, and only when the bucket is the same. The other half comes from the read.
     - A P1 that places a line without a read does not know the other half, so forwarding the whole SRAM C
       word loses lanes (fault 13). Without the bucket compare a line is placed twice (fault 19).
   * - The free way and free victim entry are chosen in P1 from the flops, which then hold the last P1's
       writes. The signature match and the victim search are made in P0 and corrected by the P1 in progress.
     - A choice made in P0 needs the same correction for allocations, which the model does not cover.
   * - A victim drain reads its entry in P0, corrected by the merge of the P1 in progress.
     - Without the correction a merged lane is lost (fault 17).
   * - A drain that clears a location in the same cycle as an overflow also releases the waiting insert.
       The insert is reissued in the next cycle.
     - The model takes this choice. A release that never comes stops the bank (fault 18).
   * - An insert squashed by an overflow still counts for that cycle's arbitration.
     - It may take the read port or refuse the drain for one cycle, which the drain's wait counts. The model
       allows this and found no fault.
   * - The insert and the drain compete when both need the read port, or when the drain is of a victim entry
       that the insert's search hits. The insert wins. A drain refused four times goes first beside a
       location conflict or while the bank owes its drains a read, and a drain refused 511 times goes first
       in any case, while the insert waits in P0. Every refused cycle counts, whatever the reason.
     - A way drain and an insert that matches that way both need the read port, so a way half of the
       conflict changes nothing (fault 24). A hold that takes the drain's request away without counting
       lets inserts keep back a drain that has reached its wait (fault 23), and never lets a held victim
       drain's wait grow (fault 20). Without the limit, inserts that need the read keep a drain back for
       as long as the bank owes no read (fault 26). The conflict half of the rule at the wait is not reached
       at this size (fault 27).
   * - The two queue writes of one cycle carry different keys.
     - They come from one pass, which merged its lines in T1.

What the models leave out
-------------------------

The message model leaves out buckets and signatures (one way and one victim entry per bank), the pipeline
timing (a commit and a drain each take one step), the read port, raising ``HOLD`` (which withdraws
eligibility from a prefix in stamp order, as clearing ``FLUSH`` does), the register port, resets, and any
cycle count outside a stall. Only one pass is in flight to the banks at a time, and each buffer is one line
deep. The L1 stage has no next-line register. The registers between steering and a bank's boundary register
are left out, as are the beats still in the top pipeline when ``in_ready`` falls. In the design those are at
most two beats of four passes, against a margin of 1,024 steps between the window and the wrap, while the
model's margin at 3 bits is two steps.

The pipeline model leaves out the top, the stamp counter and the hold window (eligibility is a free input
each cycle), sector masks, warp and tag fields beyond the key, a second victim entry (the search among
several entries and the lowest-index choice), queues deeper than three, the wait of four cycles and the limit of 511, and the count of reads owed. Order
across banks is left to the message model.

The pipeline model has no followers. An insert with the key of the insert in P1 is searched like any other,
with the search corrected by P1's outcome in the same cycle, so it reads the bucket or hits the victim entry,
and a drain beside it competes through the read port or the victim conflict. The design's conflicts beside
a follower (either way of its bucket, and the victim entry that P1 may take) are therefore not checked. At
this size no insert hits a victim entry whose drain has already been refused twice, so a drain going ahead
of an insert is reached beside a way match only. A victim drain reaching its wait through hits is reached.

Neither model checks throughput or latency, which the testbench measures.

Faults tried
------------

Each check was seen to fail on a copy of a model with one rule removed or changed. The copies were not kept.
Faults 1 to 8, 21 and 22 were run on the message model as it now stands. Faults 9 to 11 and 13 to 19 were
run on the pipeline model before its arbiter change and have not been run again. Faults 12, 20 and 23 to 25
were run on 2026-12-22 on copies of the pipeline model before the count of owed reads, and faults 26 and 27
on 2026-12-23 on copies of it as it now stands, each generated, compiled and run as ``make model`` does. On a copy with 4-bit stamps and no window, the cover of the window was not reached and
the run failed.
Rumur searches breadth first, so the traces are short. Keys are numbered as in the models (lane *n* of a key is its
beat *n*).

.. list-table::
   :header-rows: 1

   * - Fault
     - Copy
     - Check that failed
     - Trace
   * - 1
     - Messages: counter stops through a stall
     - order
     - Pass 0 (key 1, bank 0) reaches the output register and the L1 refuses it. Pass 1 (key 3, bank 1) and
       pass 2 (key 0, bank 0) are steered in the stall with one stamp. Bank 0's line is sent first by the
       bank-index tie, while pass 1 still waits in bank 1's queue.
   * - 2
     - Messages: report of the oldest eligible line only
     - order
     - Pass 0 (key 3, bank 1), then pass 1 (keys 0 and 1, bank 0) with ``FLUSH`` set. Bank 0 sends key 0,
       ``FLUSH`` is cleared, bank 1's line is held and not reported, and bank 0's younger line is loaded.
   * - 3
     - Messages: report without the line on the drain path
     - order
     - Pass 0 (key 3, bank 1), pass 1 (keys 0 and 1) with ``FLUSH`` set. Both banks send, bank 0's line
       reaches its buffer first and is loaded while bank 1's older line is still on the drain path.
   * - 4
     - Messages: no window, ``in_ready`` stays high
     - stamp wrap
     - Pass 0's line (key 1) is loaded under ``FLUSH`` and refused by the L1. Passes 1 and 2 are steered in
       the stall, and the oldest live stamp is four steps behind.
   * - 5
     - Messages: report of unsent lines only
     - order
     - Pass 0 (key 3) waits in bank 1's queue while pass 1 (keys 0 and 1) is placed and sent by bank 0 with
       ``FLUSH`` set.
   * - 6
     - Messages: a drain does not release the waiting insert
     - liveness
     - Bank 0 overflows and never commits again.
   * - 7
     - Messages: an overflow returns an insert credit
     - credit count
     - Bank 0 overflows on key 2 with keys 1 and 0 placed, and the top holds one credit too many.
   * - 8
     - Messages: a bank drains without a drain credit
     - unexpected message
     - Bank 0 sends keys 1 and 0 with ``FLUSH`` set, and the second line meets a full drain buffer.
   * - 9
     - Pipeline: no P0 correction
     - ownership
     - Key 1 and two beats of key 0 back to back in bucket 0. The second beat of key 0 misses the way that
       the first is placing and takes the victim entry.
   * - 10
     - Pipeline: no forward to the insert
     - undefined read
     - Key 0 places way 0 while key 2, with the same signature, reads the bucket on the same edge and gets
       the old word.
   * - 11
     - Pipeline: no forward to the way drain
     - data
     - Key 0, key 2 (same signature), key 0 again. The drain of key 0's way is issued while the second beat
       merges in P1, and the drain sends the line without it.
   * - 12
     - Pipeline: no victim conflict, so a victim drain and an insert that hits its entry go together
     - data (a merge into a draining entry)
     - Keys 0 and 2 fill bucket 0, and key 1 takes the victim entry. The drain of the entry and key 1's
       second beat are issued in one cycle and the merge is lost.
   * - 13
     - Pipeline: the whole SRAM C word forwarded
     - data
     - Key 0 places way 0 and key 3 (other signature) way 1, both without a read. Key 0's second beat reads
       way 0, and the forwarded word from key 3's write has an empty half for way 0.
   * - 14
     - Pipeline: no squash on overflow
     - victim hit lost
     - Bucket 0 and the victim entry full, key 2 overflows in P1, and key 1's second beat behind it goes on
       to P1 in its place.
   * - 15
     - Pipeline: victim search not corrected
     - ownership
     - Key 1 spills into the victim entry in P1 while its second beat searches in P0, misses, and takes the
       way that a drain has just freed.
   * - 16
     - Pipeline: a free way wins over a victim hit
     - ownership
     - Key 1 is in the victim entry, a way of bucket 0 drains, and key 1's second beat takes the way.
   * - 17
     - Pipeline: victim drain without the P1 merge
     - data
     - Key 0 is in the victim entry, its second beat merges in P1 as the entry's drain reads the flops.
   * - 18
     - Pipeline: a drain does not release the waiting insert
     - liveness
     - Key 0's second beat overflows behind keys 2, 1 and 3, and waits for ever after the drains.
   * - 19
     - Pipeline: forward without the bucket compare
     - ownership
     - Key 0 places bucket 0 way 0, key 4 places bucket 1 way 0, and key 0's second beat takes key 4's
       forwarded word, misses and places key 0 again.
   * - 20
     - Pipeline: same-location hold without the way half (a victim conflict takes the drain's request away
       and is not counted)
     - cover of a victim drain reaching its wait through hits
     - Not reached in 554,316 states (18 s). The held drain's wait stays at zero, so the wait checks cannot
       see it. Before the arbiter change this copy passed, in the same number of states (108 s).
   * - 21
     - Messages: report without the boundary register
     - none
     - No error in 2,902,378 states (87 s). No younger line exists while a pass waits there.
   * - 22
     - Messages: registered oldest stamp without the output register
     - stamp wrap
     - As fault 4 with the window in place. The refused line is not counted, so intake stays open.
   * - 23
     - Pipeline: the old hold (a way drain beside an insert that matches its way, or a victim drain beside
       an insert that hits its entry, loses its request for the cycle, and the cycle is not counted)
     - drain refused after its wait
     - Keys 0 and 1 fill bucket 0. The drain of key 0's way 0 loses the read port to key 1's second beat and
       then to key 3, both reading way 1, and key 0's second beat, which matches way 0, then holds it at its
       wait. With that assertion removed, neither new cover is reached in 438,530 states (17 s), the count
       of the model before the change.
   * - 24
     - Pipeline: way half of the conflict restored (a way drain in conflict with an insert that matches its
       way)
     - none
     - No error in 557,324 states (72 s), the states of the model. The read port already separates the pair.
   * - 25
     - Pipeline: the drain's wait counts every cycle in which the drain is not issued, eligible or not
     - drain wait within its limit
     - The wait reaches three in the first three cycles, before any drain is eligible.
   * - 26
     - Pipeline: no limit (a refused drain goes first only after its wait, beside a conflict or with a read
       owed)
     - drain refused after its limit
     - Keys 0 and 1 fill bucket 0. With no read owed, the drain of key 0's way is refused three times in a
       row for the read port, by the second beats of keys 0 and 1 and by key 2, each matching a way of the
       bucket.
   * - 27
     - Pipeline: a location conflict no longer lets a drain at its wait go first
     - none
     - No error in 567,144 states (147 s), the states of the model. No insert hits a victim entry whose drain
       has already been refused twice, so a drain at its wait never meets a conflict here.

Directed tests
--------------

Each counterexample above becomes a directed test of the top-level testbench. "Line K in bank 0" means a line tag whose
bank fold is 0, and lines "in one bucket" or "with one signature" are chosen from the folds in the interface
document. A beat "on line K" has all its valid lanes in line K. Every test also checks that each accepted lane
appears in exactly one L1 request.

.. list-table::
   :header-rows: 1

   * - Test
     - Faults
     - Initial state and sequence
     - Expected at the L1 ports
   * - ``stall_passes``
     - 1
     - ``FLUSH`` set. A beat on line A in bank 0. While A is on ``l1_valid``, ``l1_ready`` is held low; a
       beat on line B in bank 1, and a beat on line C in bank 0 in the next cycle. ``l1_ready`` rises 20
       cycles later.
     - A, B, C in that order.
   * - ``flush_clear``
     - 2
     - ``HOLD`` 255, ``FLUSH`` set, ``l1_ready`` low. Beats on lines A1 to An in bank 1, more than the output
       register and bank 1's drain path hold, then a beat on line B in bank 0. ``FLUSH`` cleared, then
       ``l1_ready`` high.
     - A1 to An in order, An after its hold window, then B. B never before An.
   * - ``drain_path_report``
     - 3
     - ``HOLD`` 0. Beat 0 of instruction A on line A in bank 0, beat 0 of B on line B in bank 1, then beats 1
       to 3 of A on line A in consecutive cycles, so that A's drain waits for the read port.
     - A's first request before B.
   * - ``stall_wrap``
     - 4, 22
     - ``FLUSH`` set, a beat on line Y, ``l1_ready`` low once Y is on ``l1_valid``, ``FLUSH`` cleared, a
       beat on line Z in bank 0. Then up to 600 instructions of four beats, each on one line of its own,
       chosen to fill the buckets of all banks evenly, until ``in_ready`` stays low. Then ``FLUSH`` set and
       ``l1_ready`` high.
     - ``in_ready`` falls within a few cycles of Y becoming 1,024 counter steps old, before the table is
       full. Then Y, Z and the accepted lines in steering order.
   * - ``queued_insert``
     - 5
     - ``FLUSH`` set. A beat with eight lines in bank 0 (four passes), the later ones sharing signatures with
       the earlier ones so that their inserts need reads and meet drains at the read port, then a beat on
       line B in bank 1.
     - Every lane once, and every line of the first beat before B.
   * - ``overflow_retry``
     - 6, 7, 14, 18
     - ``HOLD`` 64. Bucket b of bank 0 and the victim buffer full. A beat on a new line N in bucket b, then a
       beat on a held line of bucket b, then more beats into bank 0 until its queue is full.
     - Every line in steering order. ``OVERFLOWS`` counts at least one, and intake resumes after the first
       drain in bank 0.
   * - ``drain_credit``
     - 8
     - ``FLUSH`` set, ``l1_ready`` low after the first request. Twelve lines in bank 0, then ``l1_ready``
       high.
     - The twelve lines in steering order.
   * - ``back_to_back_line``
     - 9, 10
     - A line X placed in way 0 of bucket b and sent (``FLUSH`` pulse), so that way 0 holds old words. Then
       ``HOLD`` 64 and beats 0 and 1 of one instruction on line K in bucket b in consecutive cycles.
     - One request for K with the lanes of both beats.
   * - ``merge_beside_way_drain``
     - 11
     - ``FLUSH`` set, empty bucket b. Beats on K, M, K and N into bucket b in consecutive passes, M with K's
       signature and N with another.
     - One request for K with both beats' lanes, one each for M and N.
   * - ``merge_beside_victim_drain``
     - 12
     - ``HOLD`` 64. Lines P and Q in the ways of bucket b, then line K of bucket b, which goes to a victim
       entry. K's next beat reaches the bank in the cycle in which K's hold window ends, and in the cycles
       around it in further runs.
     - Every lane of K once.
   * - ``half_word_forward``
     - 13
     - ``HOLD`` 64, empty bucket b. Beats on K, M and K in consecutive passes, M with another signature.
     - One request for K with both beats' lanes, one for M.
   * - ``victim_search``
     - 15
     - ``HOLD`` 64. Lines P and Q in the ways of bucket b, P at the drain queue head and eligible. Beats 0
       and 1 on line K of bucket b in consecutive cycles, as P leaves.
     - One request for K with both beats' lanes.
   * - ``victim_over_free_way``
     - 16
     - As ``victim_search``, with K's second beat a few cycles after P has left.
     - One request for K with both beats' lanes.
   * - ``victim_drain_merge``
     - 17
     - ``HOLD`` 64. K in a victim entry. K's next beat reaches the bank one cycle before K's hold window
       ends, and in the cycles around it in further runs.
     - Every lane of K once.
   * - ``forward_other_bucket``
     - 19
     - ``HOLD`` 64, empty buckets b and c. Beats on K (bucket b), X (bucket c) and K in consecutive passes.
     - One request for K with both beats' lanes, one for X.

Fault 23's directed test is the starved-drain case of ``test=same_way``: 26 keys of one bank, bucket and
signature fill both ways and the victim buffer, and from 12 cycles before the first line is eligible 78
beats merge into them, one per cycle. The first line must be offered within HOLD + 16 cycles of its beat (73
on the repaired RTL, 140 on release 1.4's). ``drain_wait_trials`` checks a way drain against a stream of
inserts into other buckets that need the read port, which is only the read-port half of the rule. Beside
merges the inserts go first, and the drain enters P1 in the first cycle that the stream leaves the read port
free, as many cycles late as the stream's inserts still took it once the drain was eligible. Beside aliases
the bank owes its drains a read, and the drain goes after exactly four refused cycles.
