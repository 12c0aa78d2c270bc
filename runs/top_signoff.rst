Sign-off of the top
===================

Each run was ``signoff run signoff/hailstone_ct.toml -j 4 --out build/signoff_runs/top_full`` with every
check but drc named under ``--only``, since the deck takes most of a run at a top. DRC was therefore not run
in any of them. The bank stands in as its abstract, its timing views and its GDS, and the SRAM arcs inside its
views rest on the SRAM's typical-only model, so every slack below is an estimate.

First run: a cell and a net of one name
---------------------------------------

The first layout could not be read as a netlist::

    ERROR rtl  ... Cannot add cell `\clock_trunk_0' because a signal with the same name was already created

A trunk buffer and its output net had the same name. The buffers are now ``clock_trunk_N_buffer``. The run
was stopped and started again on a layout rebuilt with that fix. Its first results also showed the mirrored
banks out of place in the GDS (``u_bank2 (hailstone_bank) is not at its place in the GDS``), which the route
record explains, and checks that the flow does not decide (unread intake address bits, the register
handshake's crossings, the banks' scan inputs behind the top's own chain segment), which the configuration
now lists with their reasons.

Second run: the first complete report
-------------------------------------

On the top rebuilt against the bank's latest views and GDS, 25 checks passed and four failed::

    FAIL  ir      fail drop/VSS: 1.2199 % (at most 1), 8.54 mV at _16640_ (134.622, 3.24)
    FAIL  lvs     fail ports: 2 of 531 ports lack their label on their pin: VDD, VSS
                  fail opens: 2 of 25281 nets open: VDD (port VDD with no placed shape ...)
    FAIL  levels  fail hailstone_bank: no run of its own has judged this GDS
    ERROR record  runs/signoff.csv has no row for hailstone_ct

The supplies had no pins, because the grid stage removed the straps' edge pins so that the bumps alone feed
the grid. Each bump is now also a pin of its supply, an M9 square one strap wide at the bump's point, so the
pins and the feed points agree. The worst VSS drop lies in the bottom row of the spine, 27 um below the
first VSS row of M8 straps. The power is the top's own 6.4 mW: the banks add only what their Liberty views
state, which is nothing, since no bank run has judged this GDS. The drop with the banks' own power will be
higher. The levels and record failures are for the bank's run and for committing a row, not for the layout.

.. list-table:: Figures of the second run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +49.7 / +188.4 / +266.9 ps
   * - Hold slack, func, SS / TT / FF
     - +31.1 / +16.6 / +9.5 ps
   * - Setup slack, shift, SS / TT / FF
     - +188.9 / +456.0 / +564.4 ps
   * - Hold slack, shift, FF
     - +9.5 ps
   * - Clock latency of the top's registers (from the source, driver included)
     - 484.6 ps
   * - Clock skew at the top's own registers
     - 12.4 ps
   * - Port skew
     - 5.1 ps
   * - Clock slew at the registers (typical)
     - 30.4 ps
   * - Router violations
     - 0
   * - Utilization
     - 85.5%
   * - Cell area of the top's own cells
     - 3,716.8 um2
   * - Signal wire
     - 206,766 um
   * - Power (top only)
     - 6.4 mW
   * - Static IR drop, worst rail
     - 1.22% (VSS), against 1%

Sign-off times the top with the banks' views and counts only the top's own registers in its latency and skew.
The flat timing of both levels is in its own record.

Third run: supply pins
----------------------

With a pin at every bump, 27 checks passed, among them lvs, levels (the bank's own run has judged its latest
GDS) and power, and two failed::

    FAIL  ir      fail drop/VDD: 2.3303 % (at most 1), 16.3 mV at u_bank3 (204.047, 161.397)
                  fail drop/VSS: 2.1769 % (at most 1), 15.2 mV at u_bank2 (204.047, 55.201)
    ERROR record  runs/signoff.csv has no row for hailstone_ct: run once with --record, and commit it

Each bank now counts with the 29.6 mW of its own run, so the power is 124.9 mW and the worst drop lies inside
the right banks, on their M6 straps between two bump rows. The bank current reaches the bumps through M7
straps of 0.544 um every 10.8 um and M8 rows 40 um apart for each supply, and each bump feeds the grid at one
point. Timing figures are those of the second run, since the layout is the same but for the pins. The grid
change that the drop asks for (wider or denser M7 and M8 over the banks, or feeds over each bump's footprint
once its size is known) is not made yet.

Fourth run: a denser grid above the banks
-----------------------------------------

The third run (every check but drc) failed only on IR drop and record::

    FAIL  ir   fail drop/VDD: 2.3303 % (at most 1), 16.3 mV at u_bank3 (204.047, 161.397)
               fail drop/VSS: 2.1769 % (at most 1), 15.2 mV at u_bank2 (204.047, 55.201)

Sign-off judges IR drop at the typical corner (0.7 V), where each bank draws about 42 mA. The worst path ran
from a bump through 7.2 um of M8 (0.25 ohm/um at 1.6 um) carrying 5.7 mA, about 10.4 mV, and then through one
M7 strap, its via and the bank's M6 strap under the only M8 row of its supply within 40 um, about 5 mV more. On
VSS the nearest M7 straps stood 5.0 and 5.8 um from the bank's centre. M7 (0.544 um) and M8 are already at the
widest that the kit allows, so the fix is density: M7 every 5.4 um instead of 10.8, M8 of 2.0 um every 8 um per
supply instead of 1.6 um every 40, and M9 of 8 um, which feeds the M8 rows between bumps. The bump list is
unchanged (35 VDD, 30 VSS). We did not try each part alone, so this is a change that suffices, not the
smallest.

At global route the M7 capacity fell 15% with no overflow, detailed routing ended with no violation, and
setup improved a little (+59.0 ps at SS, hold +9.7 ps at FF).

.. list-table::
   :header-rows: 1

   * - Rail
     - Before
     - After
   * - VDD
     - 2.33% (16.3 mV)
     - 0.55% (3.84 mV)
   * - VSS
     - 2.18% (15.2 mV)
     - 0.66% (4.59 mV)

These figures count each bank at its own run's 29.6 mW. A run whose output folder does not stand beside the
bank's run folder finds no bank run, counts the top's 6.4 mW alone and fails the levels check. Both rest on the
register files' typical-only power, so they are estimates.

Fifth run: the whole top, recorded
----------------------------------

``signoff run signoff/hailstone_ct.toml --record -j 8 --out build/signoff_runs/top_full2`` judged the top with
the denser grid, DRC included. 28 checks passed, among them ir (0.55% and 0.66%), levels (the bank's own run
judged its GDS), mutants, gatesim and slack (setup +59.0 ps at SS, hold +9.7 ps at FF), and the figures went
into ``runs/signoff.csv``. DRC failed on one rule::

    FAIL  drc   fail rule/M9.W.5: 12 of 'Max. width of M9 : 2000nm' at (130.00, 105.30) in hailstone_ct,
                (110.00, 105.30) in hailstone_ct, (10.00, 105.30) in hailstone_ct and 9 more

The IR fix made the M9 straps and the bump pins 8 um wide, and the kit allows 2 um at most. The layout before
the fix had passed DRC in a run of that check alone, with the 1.6 um straps. The next grid must split each M9
strap into straps of 2 um or less and judge IR drop and DRC again. This stood in ``signoff/pending`` until the
sixth run. The register files have no layout, so DRC saw their LEF pins only.

Sixth run: M9 in groups, the credit and status registers, the scan tail
-----------------------------------------------------------------------

The top was rebuilt with three changes: M9 as groups of three 1.92 um straps at a 4 um pitch under each bump
column (10 um across), each strap with a pin and a feed point at every bump of its supply (105 VDD and 90 VSS
points for 35 and 30 bumps); the banks' ``ins_credit`` and ``sts_*`` registered at the top; and each scan chain
ending on a top flop after the last bank. At a group pitch of 3.04 um the grid builder had dropped the middle
strap of every group without a message, which the grid stage's own count of straps caught; at 4 um it keeps
all three. ``signoff run signoff/hailstone_ct.toml -j 8 --out build/signoff_runs/top_full3`` then gave::

    FAIL  drc         fail pending/rule/M9.W.5: nothing fails under the pending row ...: remove the row
    FAIL  electrical  fail slew/func/SS: 82 pins over; worst u_reg_block.u_allocations.count[30]$_DFFE_PP_/SE
                      0.3725 ns (at most 0.32)
    FAIL  levels      fail hailstone_bank: .../bank_full/report.json says PASS, but changed since: rtl/hailstone_ct.sv
    FAIL  record      fail cell_area_um2: 3799, recorded as 3713.8 (within 74.3)

DRC passed on M9, so the pending row went. IR drop passed at 0.61% (VDD) and 0.69% (VSS), and setup and
hold at +60.8 and +10.2 ps. The slew misses lay on scan_en's tree: the flow's timer gives a net held by case
analysis no slew (28 ps on that pin in the flow, 380 ps in OpenSTA on the same extraction), so the flow never
repaired it. The flow now lifts the case analysis around its electrical repair at placement and global route,
with margins of 10% on slew and capacitance, and its final report checks again with scan_en free. The levels
failure needed a new run of the bank, whose bench is the top's (Sign-off of the bank, sixth run), and the
record failure a run with ``--record``.

Seventh run: the whole top, recorded
------------------------------------

After the bank's sixth run, ``signoff run signoff/hailstone_ct.toml --record -j 8 --out
build/signoff_runs/top_full4`` judged the top rebuilt with scan_en's tree repaired and gave **SIGNOFF PASS
hailstone_ct**: 29 checks passed, DRC among them (0 violations; 1,192 s of the 1,289 s run went to drc and
mutants), and record wrote 38 figures to ``runs/signoff.csv``. No row stands in ``signoff/pending``.

.. list-table:: Figures of the seventh run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +63.0 / +214.4 / +289.6 ps
   * - Hold slack, func, SS / TT / FF
     - +37.1 / +20.3 / +10.3 ps
   * - Setup slack, shift, SS / TT / FF
     - +162.1 / +437.1 / +578.2 ps
   * - Hold slack, shift, FF
     - +10.3 ps
   * - Clock latency of the top's registers (from the source, driver included), SS
     - 454.5 ps
   * - Clock skew at the top's own registers
     - 11.8 ps
   * - Port skew
     - 6.6 ps
   * - Clock slew at the registers (typical)
     - 25.5 ps
   * - Router and DRC violations
     - 0 and 0
   * - Utilization
     - 85.6%
   * - Cell area of the top's own cells
     - 3,776.2 um2
   * - Signal wire
     - 209,954 um
   * - Power, each bank at its own run's 29.6 mW
     - 125.0 mW
   * - Static IR drop, worst rail
     - 0.69% (VSS, 4.86 mV), against 1%

Slack, power and IR drop rest on the register files' typical-only views inside the banks' views, so they are
estimates. The flat checks on this layout are in the flat timing and flat IR drop records.

From a clean checkout
---------------------

On a fresh clone of commit 32cae22 (the seventh run's state), with an empty ``build/``, ``make signoff``
rebuilt both levels from the RTL to GDS, ran sign-off on the bank and then on the top, and ran the project's
own checks. It reported
``9 passed, 0 failed`` in 44.5 minutes: SIGNOFF PASS for both levels, the top's record check passing 40 of
40 items against ``runs/signoff.csv``, and floorplan, clock, reset, scan, flat timing, flat IR drop and cell
checks passing. The final DEFs of both levels were identical to the ones judged above. Two earlier attempts
on older commits stopped, and both faults are fixed: the top's stages did not build the bank's views before
reading them, and ``make signoff`` did not build the bank's typical view, which the top's sign-off reads. ``make views`` then wrote the hand-off views in 11 s.

Eighth run: a stronger bench
----------------------------

The seventh run's mutation check had passed with three control mutants surviving at this level, all inside
one bank instance: two in the arbiter's count of a drain's refused cycles and one in the victim-conflict term
that holds a drain beside an insert into the same entry. The bench gained three checks, written from the
specification: in every bank, a drain that inserts contend for the read port leaves exactly four cycles later
than one that is not contended ("at four it wins the read"); the insert-against-drain race on a victim entry
is swept in all four banks at once; and the overflow run visits every bank and requires the 24 victim entries
that the specification sets. After the bank's seventh run, ``signoff run signoff/hailstone_ct.toml --record -j
8 --out build/signoff_runs/top_full5`` gave SIGNOFF PASS hailstone_ct with 29 checks passed, mutants at 100%
and 100% of control mutants caught, and the layout's figures as in the seventh run (setup +63.0 ps, hold
+10.3 ps, IR drop 0.69%). The bench takes about 69 s, against 60 s before.

Tenth run: closure at the cause
-------------------------------

The outline goal of the locked limits (at most 54,450 um2) joined the configuration. The top's layout changed
with the bank's: the scan segments ordered by clock group after the tree and split at the mean arrival, and
the layout tool's crosstalk repair turned off, which had buffered 3,002 nets for no limit. The ninth run was
stopped after its timing checks passed, once the bank changed again. After the bank's tenth run, ``signoff
run signoff/hailstone_ct.toml --record -j 8 --out build/signoff_runs/top_r10`` gave::

    goals        die_area_um2 53905 (at most 54450)
    slack        setup/func/SS +0.044726 ns, spine[0].u_drain_buffer.read_pointer[0] to u_l1_stage.oldest_stamp[5]
                 hold/func/FF +0.011373 ns, reg_addr[7] to u_reg_front.request_address[7]
    electrical   slew/func/SS 0 pins over; worst u_bank0/scan_en 0.2247 ns (at most 0.2903)
    ir           drop/VSS 0.70371 % (at most 1)
    levels       hailstone_bank: the bank's tenth run says PASS
    SIGNOFF PASS hailstone_ct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Cell area
     - Placed cells
     - IR drop
   * - eighth
     - +63.0 ps
     - +10.3 ps
     - 3,776.2 um2
     - 24,686
     - 0.69%
   * - tenth (recorded)
     - +44.7 ps
     - +11.4 ps
     - 3,321.6 um2
     - 19,114
     - 0.70%

Setup fell by 18 ps, on the same worst path, from a drain buffer's read pointer to the L1 stage's oldest
stamp (23 cells, Worst paths of each level and of the assembly). The loss was not divided between the
crosstalk repair's buffers, which also sharpened edges on long nets, and the other changes. The record of
the changes is Scan chains ordered by clock group.
