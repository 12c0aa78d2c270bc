Flat IR drop of both levels
===========================

``make flat-ir`` adds, for each rail, the top's static drop at the banks' power pins to the bank's own drop,
both from the sign-off reports, and holds the sum to the specification's 3%. On the bank's fifth sign-off run
and the top's third::

    FAIL VDD: top 2.33% + bank 0.75% = 3.08% (at most 3.0%)
    PASS VSS: top 2.18% + bank 0.71% = 2.88% (at most 3.0%)

The top's share alone is over its 1% on both rails, so the flat figure fails on VDD and passes on VSS only
because the bank stays well under its 2%. The cause and the grid change are in the top's sign-off record.
Both figures rest on the register files' typical-only power (3 mW each), so they are estimates.

The script fails on a report without an ir check or with an item that it cannot read. Given the bank's report
for both levels, where every rail is well inside the limit, it passed (1.49% and 1.42%), and on the real pair
above it failed, so both outcomes have been seen.

After the denser top grid (M7 every 5.4 um, M8 of 2.0 um every 8 um, M9 of 8 um; the top's sign-off record),
the same script on the bank's fifth run and the top's IR run gave::

    PASS VDD: top 0.55% + bank 0.75% = 1.30% (at most 3.0%)
    PASS VSS: top 0.66% + bank 0.71% = 1.36% (at most 3.0%)

With the M9 straps split into groups of three 1.92 um straps under each bump (the top's sign-off record,
sixth and seventh runs), on the bank's sixth run and the top's sixth::

    PASS VDD: top 0.61% + bank 0.75% = 1.35% (at most 3.0%)
    PASS VSS: top 0.69% + bank 0.71% = 1.40% (at most 3.0%)

On the final layouts, the bank's and the top's tenth runs (``make flat-ir`` with their reports)::

    PASS VDD: top 0.61% + bank 0.75% = 1.35% (at most 3.0%)
    PASS VSS: top 0.70% + bank 0.71% = 1.41% (at most 3.0%)
