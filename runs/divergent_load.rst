Divergent load, fold tests and the credit case
==============================================

Release 1.1 came with three additions to the testbench: a divergent-load run, in the bench of release 1.0
and in the ECO's, fold tests that read which buckets a bank's lines reach, in the ECO's bench only, and an
exact credit check after core resets with lines in flight in every bank.

Divergent load
--------------

``test=divergent`` sends instructions whose 32 lanes fall on 32 different lines. Eight warps are
interleaved, each instruction takes a fresh tag, the L1 is always ready, and CONTROL and HOLD keep their
reset values. The accepted beats per cycle are measured over 4,000 cycles after 500 of warm-up, and VICTIMS
and OVERFLOWS are read over the whole load. Every scoreboard check of the bench applies.

The same run on both designs, with the same stimulus, is release 1.0's bench on each RTL (the run of the
ECO's bench starts with the fold tests below, which draw random numbers of their own, so its load differs):

.. list-table:: ``test=divergent`` of release 1.0's bench, sign-off's bench check
   :header-rows: 1

   * - Figure
     - Release 1.0's RTL
     - Release 1.1's RTL
     - Release 1.1, the ECO's own bench
   * - ``divergent_beats_per_cycle``
     - 0.1235
     - 0.1235
     - 0.127
   * - ``divergent_victims``
     - 1,524
     - 1,408
     - 1,472
   * - ``divergent_overflows``
     - 687
     - 737
     - 836

Each beat carries eight new lines and the L1 takes one line per cycle, so intake can sustain at most 0.125
beats per cycle, and both releases run at that bound. The table then stays full, and victims and overflows
come from its fill rather than from the fold. On the same stimulus release 1.1 allocates 8% fewer victim
entries and waits 7% more often for a full bucket and victim buffer, and the ECO's bench, on another sequence
of lines, lands between and above them. The differences lie within what another sequence of lines moves: the
ECO's bench with seeds 1 to 7 gave 0.1222 to 0.1270 beats per cycle and 663 to 836 overflows, seed 1 at the
top. This load shows no gain from the new folds. The run measures and does not bound these figures. Release
1.0's bench ran on release 1.1's RTL by hand, from a scratch copy outside the repository, with the
``divergent`` and ``workload`` runs only, which do not depend on the folds.

Fold tests
----------

The ECO's divergent run first stalls the L1 behind one line, which stops the stamp counter, so that no line
leaves. For each bank it then inserts, bucket by bucket, two new lines of that bucket and reads VICTIMS after
each pair. A bucket whose two lines take its two ways without a new victim is reached, and a bank stops
before its 24-entry victim buffer could overfill. One warp and tag can hold only 32 lanes in the table, so
each bank uses one warp and four tags, 16 buckets each. The count is exact at 64: 128 lines and no victim
means that every bucket holds exactly two.

Signatures show at the ports only through the read port, since a new key needs a read only when its signature
matches a way of its bucket, and a drain that loses the read port waits four cycles. The run holds lines in a
bank's buckets and streams new keys into them, once with keys of other signatures and once with keys whose
model bank, bucket and signature equal a held line's, and times the drains. The alias keys are built from a
basis of the folds' null space, so that over the keys every bit of the line tag, warp and tag differs from the
held line's at least once, and every drain behind them must wait. In every bank three drains left first and
the next waited four cycles, and the last left 12 cycles late behind 12 alias keys. The drains must leave one
per cycle beside keys of other signatures, and each alias key must cost them exactly one cycle. A first
version timed only the one drain that the first keys met, and its alias keys shared the held line's warp and
tag, with which an alias can never differ in ``line[0]``. The fault that ties the signature key's top bit low,
as in release 1.0, passed it, and sign-off's fault check failed. With the null-space keys all five faults of
the ECO's configuration fail the bench: each fold's rotation dropped, each key's top bit tied low, and the
credit mutant below.

``make eco-fold-check`` drives the merge stage alone with 16,384 beats of eight random line tags of one warp
and tag (131,072 lines), and the interface document's worked example, and compares every line with the
reference model.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.0's folds
   * - Buckets reached at the ports, fewest over the banks (``fold_buckets_reached``)
     - 64
     - 10, and the run fails with 9 errors
   * - Drain delay behind equal signatures
     - 4 cycles for the first, 12 after the twelfth alias key, in every bank
     - no drain delayed in any bank
   * - Buckets per bank, merge stage alone
     - 64 of 64
     - 16 of 64
   * - Signatures per bank, merge stage alone
     - 256 of 256
     - 64 of 256
   * - Bucket counts, merge stage alone
     - 447 to 573, at most 2.8 standard deviations from the mean (limit 6)
     - fails
   * - Fewest distinct signatures in one bank and bucket
     - 201 (limit: the expected mean less six standard deviations)
     - 0
   * - Verdict
     - PASS
     - FAIL

On release 1.0's RTL the ECO's bench also fails its ``overflow``, ``same_way`` and ``broadcast,flush`` runs,
which choose lines by the model's folds. Above 16 buckets at the ports on release 1.0 comes from the four
tags per bank. The drain test shows that the design's signature equality agrees with the model for the keys
it uses, not how evenly signatures spread, which the check of the merge stage covers. Outside the build,
with seed 1, every single-term mutant of the signature key at its call site that changes the function
failed the run (48 dropped terms, 2,016 moved, 48 set to one and 2,254 replaced by another key bit), and the
242 that change nothing passed. Mutants inside the fold function, of some lanes only or of several terms at
once were not tried, and swaps of two line-tag bits are caught only because the keys are random. The start
of the key stream is set so that three drains leave first; a change of the pipeline's latency by more than
about two cycles would fail the run on a correct design.

Credit count after a core reset
-------------------------------

The ``core_reset`` run ends with two core resets behind a burst of beats with two new lines in every bank,
about six edges after the first beat's acceptance, before any credit has come back, and about ten edges
after it, while credits return. From the acceptance edges the bench works out the lines that each bank had
in flight (10 per bank at the first reset and 16 at the second) and fails if a bank had none, then measures
each bank's exact credit count.

A copy of the RTL whose credit counters take their start value at the first reset only
(``tests/cases/credit_no_core_reset.patch``) fails the run. With only the new case left in the run, it fails
in all four banks at both resets::

    after core reset 6 edges into a burst to every bank bank 0 let 4 and 4 beats ..., 32 credits give 10 and 10

The bench before this change also failed on that copy, in banks 0, 1 and 3, but passed bank 2, which had no
line in flight at the reset. A variant of the copy that leaves only bank 2's counter alone passed the older
exact check in every bank and was caught only later, once the shortfall kept ``in_ready`` from rising after a
reset. The new case catches it at once (bank 2 let in 5 and 5 beats). These copies were run by hand outside
the build. The first is also a fault of both tops' sign-off configurations.

The twelve runs of release 1.0's bench take 14.6 s of simulator time together, against 12.5 s before, and
the ECO's 15.7 s, 3.0 s of it in the divergent run.
