Spare cells at both levels
==========================

Both levels now carry islands of spare cells, so that a later fix can be made in metal alone. A stage of
each level's placement (``flow/spares.tcl``) puts them down after global placement and the scan stitch,
before legal placement, and ``make check-spares`` holds the final layouts to what the stage placed. These
runs rebuilt the bank and the top from release 1.2's sources with the stage in place
(``make bank-final bank-views top-final``, 4 threads). A second build after the last change to the spare
scripts gave byte-identical final DEFs and netlists at both levels.

Islands
-------

Each island holds 15 RVT cells: two INVx2, one BUFx2, two NAND2x2, two NOR2x2, AOI22x1, OAI22x1, AO22x2,
XOR2x2, XNOR2x2 and one SDFHx1, the scan flop that the flow swaps in, with a TIEHIx1 and a TIELOx1 that hold
every spare input (the flop's D, SE and SI too). Outputs have no net. The mix and the names stand in one file,
``flow/spare_mix.tcl``, which the ECO flow can read: island k has cells ``spare_<kk>_<kind>_<n>``, ties
``spare_<kk>_tiehi`` and ``spare_<kk>_tielo`` on nets ``spare_<kk>_high`` and ``spare_<kk>_low``. The cells are
sized for about 50 um of wire. BUFx2 is enough: 50 um of M2 with one load is about 9.5 fF, for which the
slow Liberty gives a rise transition of about 72 ps against its limit of 320 ps, so BUFx4 was not needed.

An island takes two rows, about 3.7 x 0.54 um. Its cells are fixed (DEF ``FIXED``) on the rows' sites and
orientations, beside the taps, and every cell and both tie nets but the flop are ``dont_touch``, so that
repair leaves them alone. The flop is fixed only, since the tree builder must connect its clock pin. Its
clock pin is put on the domain's root net before the tree, so that the tree makes it a balanced leaf:
``core_clk`` in the bank and at the top, ``reg_clk`` for the island at the mouth of the left channel. Neither
is behind a clock gate, so no spare flop can join the early group, whose parts are what one clock gate
clocks. The stage writes what it placed to ``spares.txt`` in the level's layout folder.

Grid
----

Reach is measured as the Manhattan distance from a cell's centre to the box around an island's cells, zero
inside it. With islands at the centres of a regular grid of pitch px by py, the farthest cell is at most
(px - w) / 2 + (py - h) / 2 from the nearest island, for an island w wide and h high.

The bank's logic area is its core east of the register files' halos, 96.9 x 96.7 um. A 4 x 4 grid gives
pitches of 24.2 um and a bound of about 22 um, with 16 islands, 240 cells, about 1% of the bank's 24,900
cells. A 3 x 3 grid would have left about 30 um.

At the top the logic area is the spine between the banks' halos (33.5 um wide), the intake foot below the
lower banks, and the register front, the left channel from the margin strip to the spine. The spine gets two
columns of six islands over its full height (pitches of 16.7 and 34.9 um, a bound of about 24 um), so the
lowest row also reaches the foot; rows stay out of the bottom strip, which holds the intake's port buffers.
The left channel gets three islands along its lower half, 35.5 um apart, below the trunk's row at its centre.
The one at the mouth is the register front's, on ``reg_clk``. That is 15 islands and 225 cells, about 1.1% of
the top's 20,400 cells. The margin strips (left 5.40 um, bottom 6.48 um) hold the clock trunk and port
buffers, get no island and are reported apart.

Results
-------

``make check-spares`` on the final layouts::

    hailstone_bank, 6_final:
    PASS count: 240 spares in 16 islands, 0.96% of 24942 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    reach logic logic: 24942 cells, worst 21.98 um, u_input_queue.g_entry\[19\].data\[75\]$_DFF_P_ at 83.24 48.73 um from island 06
    hailstone_ct, 6_final:
    PASS count: 225 spares in 15 islands, 1.10% of 20404 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    reach logic spine: 17311 cells, worst 23.81 um, load_slew8688 at 148.20 105.70 um from island 10
    reach logic register_front: 1436 cells, worst 20.57 um, load_slew8392 at 5.97 111.11 um from island 00
    reach strip left: 492 cells, worst 124.82 um, input5303 at 0.27 3.65 um from island 00
    reach strip bottom: 248 cells, worst 102.33 um, load_slew8870 at 30.97 5.00 um from island 03
    reach logic intake_foot: 914 cells, worst 24.35 um, input5602 at 113.27 0.68 um from island 03
    reach elsewhere: 3 cells, worst 21.44 um, load_slew8685 at 148.53 108.41 um from island 10

Every other line passed at both levels: the record against the mix, every spare at its recorded place,
orientation and cell, ``dont_touch``, inputs on their island's ties, open outputs, each flop's clock traced
through buffers alone to its domain's port, and islands clear of the margin strips and macro halos. The same
check on the placed layouts (``SPARE_STAGE=3_place``, as CI runs it) passed too, so every spare is where it was
at placement. The three ``elsewhere`` cells are electrical repair buffers just past the spine's east edge, at the mouth
of the right channel, 21.4 um from an island at most. The trunk buffer in the left channel and the root kept their stations (53.03 and 130.68 um on the
channel's centre row), 3.2 um and more from the nearest island.

``make check-spares-bad`` made three copies of the bank's final layout and the check failed on each with
the failure it must report: ``spare_01_nand2_0`` removed (FAIL place, "is missing"), ``spare_02_buf_0`` driving
a logic inverter's input (FAIL outputs), and islands 05 and 06 removed with their lines of the record (FAIL
coverage, worst 34.10 um). A single island removed was not enough, since its neighbours' boxes still reached
its cells within 23.7 um.

The logic sign-off of the bank (``signoff run signoff/hailstone_bank.toml --only logic``) passed size,
structure, equivalence, rtl and crossings with no entry for the spares. The same run of the top passed the
same five, crossings with the register front's spare flop on ``reg_clk``.

Sign-off's own figure of placed cells counts every cell but fill, decap and taps, so it holds the spares:
a run of the top with ``--only placement,goals`` passed placement and read 20,629 placed cells. The top's goal
now takes the 225 spares off (``placed_cells - 225``, read 20,404 against 20,500), and ``make check-spares``
fails if that number and the layout's spares ever differ. The other goals of that run had no figure to read,
since their checks were not run.

Before and after
----------------

Release 1.2's figures are from its build of these levels (the bank is release 1.0's), the flow's on its own
extraction and flat timing on the final netlists and extractions. All rest on the register files'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With spares
   * - Bank placed cells, taps, end caps and spares aside
     - 24,845
     - 24,942
   * - Bank setup / hold, flow's final report
     - +60.5 / +11.5 ps
     - +53.0 / +9.4 ps
   * - Bank skew slow / typical / fast, insertion at slow (make check-clock)
     - 25.1 / 23.4 / 23.9 ps, 213.5 ps
     - 28.6 / 24.1 / 21.2 ps, 217.6 ps (9,645 sinks)
   * - Top placed cells, spares, taps and end caps aside
     - 20,335
     - 20,404
   * - Hold buffers at the top
     - 126
     - 166
   * - Top setup / hold, flow's final report
     - +46.9 / +10.1 ps
     - +49.0 / +10.1 ps
   * - Flat setup at SS, hold at FF
     - +47.4, +8.5 ps
     - +49.2, +9.5 ps
   * - Skew across both levels and insertion at SS, flat
     - 92.2 ps, 484.4 ps
     - 101.4 ps, 486.1 ps (43,611 sinks)
   * - Early parts ahead of the balanced mean (head, T1)
     - 87.3, 45.8 ps
     - 91.4, 54.6 ps

The flat skew now misses its limit by 1.4 ps. Its ends are the early head part (384.7 ps at
``u_intake.head_lane_valid[0]``) and a register file clock pin in ``u_bank1`` (486.1 ps). With 14 spare flops
among the top's ``core_clk`` sinks the tree came out different, the balanced mean moved from 531 to 525 ps
before the early taps, and the tap search landed both parts further ahead of their offsets than in release
1.2. The miss is listed in ``signoff/pending``. The bank's final setup fell by 7.5 ps and is still above the
bank's goal of +50 ps, with little to spare.

The spare flops' clock pins draw power. ``report_power`` at TT on the final layouts with their extraction
(default activities; the clock pins toggle with the clock) gives 19.4 uW for the bank's 16 flops, 77.6 uW
for four banks, and 17.1 uW for the top's 15, about 0.095 mW in all, an estimate. The other spare cells hold
still and take about 0.03 uW of leakage at each level.

The scan check (``make check-scan``) and the floorplan check first failed on the spare flops, 16 in the bank
and 15 at the top, as scan flops on no chain. Both now require each spare flop to stand in no chain and count
them apart, and both passed on the placed and final layouts of both levels, as did ``make check-scan-bad``.

Not run, and left alone
-----------------------

The full sign-off of either level, power on the workload, IR drop, DRC and LVS were not run on these
layouts, and neither were the top's views, flat IR drop or CI as a whole. The sign-off record
(``runs/signoff.csv``) still holds release 1.2's figures and must be renewed with the next recorded run. The spare flops sit in no
scan chain. ``make banks-same`` now fails, since the bank is laid out again, and is listed in
``signoff/pending``. The check does not judge whether an island's mix suits a given fix, and it reads reach
from cell centres, not pins.

Release 1.3's build
-------------------

With the bank's spare pins, the sources synthesized again, the top's last repair on sign-off's extraction
(record Comparison of the flow's timing and sign-off's on the early group's paths) and the bank's SRAM clock
buffers fed one level higher (record Clock tree of the bank), the islands are the same and the figures
moved. ``make check-spares`` on both final layouts of release 1.3's release run::

    PASS count: 240 spares in 16 islands, 0.96% of 24973 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    PASS coverage: every cell of the logic area within 25.0 um of an island, worst 21.92 um; margin strips and other cells listed apart
    PASS count: 225 spares in 15 islands, 1.10% of 20486 placed cells (taps, end caps, fill and spares aside), about 1% wanted
    reach strip left: 461 cells, worst 124.85 um, input5280 at 0.24 3.65 um from island 00
    reach strip bottom: 256 cells, worst 102.63 um, load_slew8876 at 30.67 5.00 um from island 03
    PASS coverage: every cell of the logic area within 25.0 um of an island, worst 24.35 um; margin strips and other cells listed apart

Flat skew reads 81.3 ps at SS, within its limit, with the head part 82.2 ps and T1 51.0 ps ahead of the
balanced mean by the flow's estimate, so the pending row was removed. Before the bank's SRAM clock change,
with the new netlists, the flow's estimate of the top's balanced mean had been about 60 ps later than in the
runs above (591.6 against 525.1 ps before the taps), with 351 tree buffers against 317. It moved with the
new netlists, not with the islands, and the cause in the tree was not analysed. Sign-off's power check gives
the spares' own cells 0.0195 mW in each bank and 0.0171 mW at the top on the workload, 0.095 mW in all,
almost all of it in the flops (Release 1.3).
