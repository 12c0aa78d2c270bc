Release 1.0
===========

Release 1.0 is commit 0e5aee3 ("Documents and records against the final layout"). It was built and judged
from a clean clone of that commit on 2026-12-21, from 01:19:57 to 02:30:15 UTC, with nothing in ``build/``
at the start::

    make signoff SIGNOFF_FLAGS=--release      63 min 40 s
    make views                                 3 min 19 s
    make check-package                         3 min 18 s

A clean clone's CI (``.ci/run``, 7 of 7 steps passed in 13.1 minutes) ran beside it for its first 13
minutes, on commit 36cb014, which differs from the release only in documents.

Verdicts
--------

``make signoff`` synthesized both levels, laid out the bank and the top to GDS, ran the sign-off command
with the release bars on each level, and then the project's own scripts::

    signoff-bank: PASS
    signoff-top: PASS
    floorplan: PASS
    clock: PASS
    reset: PASS
    scan: PASS
    flat-timing: PASS
    flat-ir: PASS
    cells: PASS
    cell-origins: PASS
    register-file-corners: PASS
    worst-paths: PASS
    12 passed, 0 failed

The sign-off command's last lines::

    SIGNOFF PASS hailstone_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hailstone_ct: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels' record checks passed (40 of 40 figures in the bank and 41 of 41 at the top within 2% of
``runs/signoff.csv``), and the goals checks with them (bank 10,503 um2, top 53,905 um2). The lock check has
nothing to compare in a clone outside the project's home, and says so; in the project's own checkout it
passes. ``signoff/pending`` is empty, which the release bars require.

The final DEFs, netlists and extractions of both levels are byte-identical to those of the bank's and the
top's tenth sign-off runs, and every sign-off figure equals theirs: setup +71.6 and +44.7 ps, hold +11.2 and
+11.4 ps, cell area 5,362.0 and 3,321.6 um2, placed cells 24,845 and 19,114, IR drop 0.75% and 0.70%.

``make views`` wrote the hand-off package (33 files, 186 MB), its manifest naming commit 0e5aee3. The
manifest lists the clone as modified only by the timing files of this run, which lie outside the
repository's files. The pin plan that ``make views`` generated equals the committed one. ``make
check-package`` timed the package alone and passed in both modes at both corners, every figure equal to the
flat timing record's to 0.1 ps.

What is open
------------

Nothing is in ``signoff/pending``. The known weaknesses are in the README. Every timing, power and IR figure
rests on the register files' typical-only views, so all of them are estimates. The integration notes give
the slow view that the bank needs from its register files.
