Hand-off package
================

``make views`` gathers what chip integration needs into ``build/handoff``, and ``make check-package`` times
the package alone. These are the runs on the final layouts of the bank's and the top's tenth sign-off runs,
on 2026-12-21.

Constraints that stand alone
----------------------------

Every constraint file of the project sources the sign-off command's own helper for ``at_mean_arrival``, which
lies outside the repository. ``scripts/handoff_sdc.tcl`` reads a level's final netlist and extraction with
the slow and fast corners loaded, sources the level's constraints so that the helper chooses its reference
registers, and writes the constraints out with every project file that they source inlined, each call of the
helper replaced by the register that it chose, and every comment kept. The top is read as sign-off reads it,
with the banks as their timing views, so its reference registers are the top's own. A second session, in a
mount namespace where the helper's folder is empty, reads the written file and must find the same worst
setup and hold slack at both corners, within 1 ps::

    at_mean_arrival core_clk at hailstone_ct_func.sdc:21: u_steer.banks[2].line[40]$_DFF_P_/CLK
    PASS hailstone_ct setup at slow: project's +34.408 ps, written +34.408 ps at u_l1_stage.oldest_stamp[5]$_DFF_P_/D
    PASS hailstone_ct hold at fast: project's +11.277 ps, written +11.277 ps at u_intake.head_addr[285]$_DFF_P_/SI
    PASS hailstone_ct func: written constraints read alone and match at slow and fast

All four files (both levels, both modes) matched to the thousandth of a ps. The writer was seen to fail on a
bank constraint file without its reference pin (setup at slow +61.6 ps became -116.2 ps) and when run where
the helper could be read.

The first top constraints were chosen over the flat assembly, banks included, and named a bank register as
the reference: a timer with the banks as their views could not find it, and the mean (443.0 ps at slow)
was not sign-off's (450.5 ps over the top's own registers on the flow's extraction). The top is now resolved
with the banks as views, and the flat timing record reads these written constraints, so that the record,
sign-off and the package count the top's port budgets from the same register.

The package
-----------

.. list-table::
   :header-rows: 1

   * - Files
     - What
   * - ``hailstone_ct.gds``, ``hailstone_bank.gds``
     - The top with its four banks, and the bank
   * - ``hailstone_ct.lef``, ``hailstone_bank.lef``
     - Abstracts
   * - ``hailstone_ct_{slow,typical,fast}.lib``, ``hailstone_bank_{slow,typical,fast}.lib``
     - Timing views, one corner a session
   * - ``hailstone_ct.v``, ``hailstone_bank.v``, ``hailstone_ct.spef``, ``hailstone_bank.spef``
     - Final netlists and the flow's extractions
   * - ``hailstone_{ct,bank}_{func,shift}.sdc``, ``hailstone_bank_memory.sdc``
     - Self-contained constraints, and the register files' derate that the flat assembly needs
   * - ``hailstone_bank_budgets.csv``
     - The bank's port budgets as a table, written from the sign-off configuration's budgets; the bank's own
       constraints carry them as port delays
   * - ``pin_plan.rst``
     - The pin plan
   * - ``flat_{func,shift}_{slow,fast}.txt``
     - The flat timing record, every bank port's budget beside its flat slack
   * - ``hailstone_ct_spares.txt``, ``hailstone_bank_spares.txt``
     - The spare list of each level (see Spare lists below)
   * - ``package_check.tcl``, ``MANIFEST.txt``
     - The check below, and every file with its sha256, size and the commit that it was built from

The check
---------

``scripts/package_check.tcl`` reads only the package and the kit's standard-cell and register-file Liberty,
in a fresh timer session for each mode and corner: both netlists, the top's extraction and the bank's once
for each instance, and the written constraints. In ``shift`` it holds every scan flop's ``SE`` at 1 and leaves
``scan_en`` free, as the flat timing does. It compares the worst setup and hold slack over every endpoint
with the record's, within 3 ps::

    PASS func slow worst setup slack +34.4 ps at u_l1_stage.oldest_stamp[5]$_DFF_P_/D, record +34.4 ps
    PASS func slow worst hold slack +37.1 ps at u_reg_front.request_address[7]$_DFFE_PP_/D, record +37.1 ps
    PASS func fast worst setup slack +281.3 ps at u_l1_stage.u_output_gate.u_cell/ENA, record +281.3 ps
    PASS func fast worst hold slack +11.5 ps at u_bank3/u_drain_queue.g_entry[78].ticket[6]$_DFF_P_/SI, record +11.5 ps
    PASS shift slow worst setup slack +156.0 ps at u_admission.in_ready$_DFF_P_/D, record +156.0 ps
    PASS package check: func, shift at slow and fast within 3.0 ps of the flat timing record

These are the release run's (see Release 1.0), where every figure equals the record's to 0.1 ps. During the
work, with the record taken from the project's own constraints, the largest difference was 0.6 ps. ``make check-package-bad`` runs the check on four broken copies of the
package, and it failed on each, as it must::

    no_spef:     FAIL missing hailstone_bank.spef
    unannotated: FAIL 24896 loaded drivers without parasitics in u_bank0 (and in the other three)
    moved:       FAIL setup slack +34.4 ps against +39.4 ps in the record
    unparsed:    FAIL no worst flat hold slack in flat_shift_fast.txt

Found on the way
----------------

In this timer, reading an extraction for one corner replaces that corner's earlier reads, so the flat
assembly's several extractions cannot be read by corner in one session. The writer therefore reads each
level's extraction once for both corners, and its fast figures differ from a session of the fast corner
alone by about 1 ps. The reference registers it chose lie within 0.3 ps of the mean at both corners.

With the reference chosen over the banks' registers too, the worst hold at the slow corner was +33.4 ps at
``spine[1].u_drain_buffer.entries[2].value[43]/SI``, the first flop of chain 6, behind the ``scan_in[6]``
port. The top's own reference lies 7.5 ps later, so that port path gains as much, and the worst hold at the
slow corner is now +37.1 ps on the register port's ``reg_addr[7]`` input. Every figure rests on the register
files' typical-only views and the flow's own extraction, not sign-off's, so all are estimates.

Spare lists
-----------

From release 1.3 the package holds a spare list for each level. ``scripts/spare_list.tcl`` reads the level's
final layout and the spare stage's record, and writes every spare cell with its cell, island, placement
origin in um, orientation and, for a flop, the clock port that its clock pin traces back to through buffers.
It stops without a list when a spare of the layout is not in the record or the other way round, when a place,
orientation or cell differs from the record, or when a flop's clock is not its island's. The first line says
that the file is generated and by what, and the third states the count::

    # Generated by scripts/spare_list.tcl from 6_final.odb of hailstone_ct and the spare stage's record, do not edit
    # instance cell island x y (um, placement origin) orientation clock (flops; - for the rest)
    spares 225 islands 15
    spare_00_flop_0    SDFHx1_ASAP7_75t_R   00    22.410   106.380 R0  reg_clk

The package check parses each list and holds its count and its cells, by name, to the level's netlist in the
package. ``make views`` at commit fa4b032 (worktree clean, both levels' final layouts as built in this tree,
4 threads) wrote both lists, the regenerated pin plan with the bank's spare pins and the rest of the package,
and ``make check-package`` then passed::

    PASS hailstone_ct_spares.txt: 225 spares, as in hailstone_ct.v
    PASS hailstone_bank_spares.txt: 240 spares, as in hailstone_bank.v
    PASS func slow worst setup slack +49.6 ps at u_bank1/u_input_queue.issue_pointer[3]$_DFF_P_/D, record +49.6 ps
    PASS func fast worst hold slack +10.1 ps at u_intake.head_addr[96]$_DFF_P_/D, record +10.1 ps
    PASS package check: func, shift at slow and fast within 3.0 ps of the flat timing record; the top alone the same with the corners together

``make check-package-bad`` now makes six broken copies, and the check failed on each::

    no_spef:       FAIL missing hailstone_bank.spef
    unannotated:   FAIL 24986 loaded drivers without parasitics in u_bank0 (and in the other three)
    moved:         FAIL setup slack +49.6 ps against +54.6 ps in the record
    unparsed:      FAIL no worst flat hold slack in flat_shift_fast.txt
    no_spare_list: FAIL missing hailstone_bank_spares.txt
    spare_count:   FAIL hailstone_ct_spares.txt: lists 224 spares, the netlist holds 225

The pin plan generator now checks that each of the 16 spare inputs at the top has a tie-low cell of its own
and that no spare output is read there. ``make pin-plan-bad`` saw it fail on a copy of the top's DEF with one
input's tie removed and on one with a spare output read by a cell. In the unannotated copy the top also showed
1,948 loaded drivers without parasitics, which the record above of the earlier run does not list. They lie
on the nets across the banks' edges, as the section on them below shows.

In release 1.3's release run (commit f64b45b, Release 1.3) ``make views`` and ``make check-package`` passed
again on the released layouts, with the same two spare counts. The pictures are from those final layouts
(``make top-final-picture`` and ``make bank-final-picture`` in the release clone).
``runs/hailstone_ct.png`` and ``runs/hailstone_bank.png`` show the routed levels with their wires.
``runs/hailstone_ct_spares.png`` and ``runs/hailstone_bank_spares.png`` highlight the spare cells in magenta
and leave the signal and clock wires out, since an island is about 3.7 x 0.54 um and the wires over it cover
it. At these widths the standard cells are too small to be drawn, so those two show the outline, the register
files, the bank abstracts at the top and the islands. The cells inside the banks are not drawn at the top.

The list checks the layout against the spare stage's record, and the package check holds the list to the
netlist. Neither compares the places in the list with the GDS. Sign-off, power and IR drop were not run in
this work, and the flat timing record was written anew by ``make views`` from the current layouts.

Both grades
-----------

From release 1.4 one layout of each level serves the 1.0 GHz and the 1.1 GHz grade, so the package holds each
grade's written constraints, the bank's budgets and the flat timing record. The 1.0 GHz grade's files keep
their names, and the 1.1 GHz grade's stand beside them with ``_1100`` before the extension
(``hailstone_ct_func_1100.sdc``, ``hailstone_bank_budgets_1100.csv``, ``flat_func_slow_1100.txt``). The
netlists, extractions, views, pin plan and spare lists serve both. Each grade's files come from that grade's
own flat timing run (``GRADE=1000`` or ``GRADE=1100``), which keeps them in ``build/handoff_work`` and
``build/checks``, with ``_1100`` after the folder's name for the 1.1 GHz grade. In the build below these
folders were written by the constraint writer's and the flat timing's recipes, run with ``CORE_PERIOD`` at
1000 and at 909 ps and each grade's bank budgets.

The constraints take the core period from the grade, and the bank's look up their port budgets by it. The
writer copied that lookup (``lassign [dict get ...]``) into the written text, which the plain-SDC check
refused. It now writes each value that a lookup gave as a plain assignment, and refuses a lookup or an
environment variable in the text. On release 1.3's layouts at 1000 ps the four written files then differ from
release 1.3's only in how the period and the budgets are spelled (``set core_period 1000`` with ``-period
$core_period`` for ``-period 1000``, ``set input_budget 500`` with ``-max $input_budget`` for ``-max 500``,
``[expr {$core_period / 2}]`` for 500), name the same reference pins, and time the same (the top's ``func``
setup at slow is +54.488 ps, as in release 1.3's package check). On the build below the two grades' files differ only in the period and in
the bank's budgets (500 and 550 ps against 480 and 520 ps).

The package check holds every grade's constraint files to the grade's period, in the text and as the timer
reads ``core_clk``, and times both grades against their own records, in sessions of one corner and of both.
``make views`` and ``make check-package`` at commit f8948d3 (worktree clean but for the pin plan, which ``make
views`` writes anew), on layouts built at 909 ps and not yet closed, gave, among 47 PASS lines:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``func`` setup, slow
     - ``func`` hold, fast
     - ``shift`` setup, slow
     - ``shift`` hold, fast
   * - 1000 ps
     - +140.0 ps
     - +9.8 ps
     - +233.8 ps
     - +10.4 ps
   * - 909 ps
     - +52.7 ps
     - +9.8 ps
     - +142.8 ps
     - +10.4 ps

::

    PASS func slow, grade 909 ps: worst setup slack +52.7 ps at u_l1_stage.u_next_gate.u_cell/ENA, record +52.7 ps at u_l1_stage.u_next_gate.u_cell/ENA
    PASS top func fast hold, grade 909 ps: corners together +9.775 ps, alone +9.775 ps at u_intake.head_addr[263]$_DFF_P_/D
    PASS package check: grades 1000 and 1100, func, shift at slow and fast, each within 3.0 ps of its own flat timing record; the top alone the same with the corners together

Every figure equals its record's to 0.1 ps, and each session of both corners equals the sessions of one to
the thousandth of a ps. ``make check-package-bad`` now makes eight broken copies, and the check failed on each::

    no_spef:       FAIL missing hailstone_bank.spef
    unannotated:   FAIL 25163 loaded drivers without parasitics in u_bank0 (and in the other three)
                   FAIL 396 pins of the top on nets across the edge of u_bank0 without parasitics (653, 362, 612)
    moved:         FAIL setup slack +140.0 ps against +145.0 ps in the record
    unparsed:      FAIL no worst flat hold slack in flat_shift_fast.txt
    no_spare_list: FAIL missing hailstone_bank_spares.txt
    spare_count:   FAIL hailstone_ct_spares.txt: lists 224 spares, the netlist holds 225
    period_1100:   FAIL hailstone_ct_func_1100.sdc sets the core period to 1000 ps, the grade's is 909 ps
    record_1100:   FAIL setup slack +52.7 ps against +140.0 ps in the record

The last two are new. ``period_1100`` sets the 1.1 GHz grade's top constraints to 1000 ps, and
``record_1100`` gives the 1.1 GHz grade the 1.0 GHz grade's record. ``make check-package-together-bad`` failed
too, at the 1.0 GHz grade (setup at slow +18.731 ps with the corners together against +139.953 ps alone), and
``make check-sdc-plain-bad`` refused both its copies, the second a copy of the top's constraints that reads
the period from the environment again ("a variable of the environment"). ``make check-sdc-plain`` passed on
all eight written files of both grades.

The unannotated copy's top pins
-------------------------------

Every net across a bank's edge is annotated in two halves: the top's extraction runs from the net's driver or
loads at the top to the bank pin, and the bank's, read once for each instance, from the bank's port to the
loads or driver inside. The unannotated copy cuts the bank's extraction after its first net, so it removes the
inside half of every such net as well, and the timer then names the net's pins at the top (the driver of a bank
input, the loads of a bank output) as unannotated. These are the 1,948 top drivers of the earlier record. They
are not a fault of the top's extraction, and the good package has none.

This was shown on release 1.3's package in a scratch session. With the cut bank extraction, all 1,983
unannotated loaded top pins lay on nets that reach a bank pin, 339 pins of each bank (every pin but the clock,
the test enable and the eight spare pins). With a bank extraction that kept only the nets of the bank's ports
and dropped all others, the top's count fell to 0, while each bank still lacked 25,046 drivers.

The check now counts a top pin on a net across a bank's edge against that bank, as above. It also names an
input port as a port: before, the port's name found no pin, and the port was taken as a driver without a
load, so a loaded input port without parasitics would have passed. The good package's 1,365 unannotated
drivers all lack a load. On release 1.3's package a scratch session sorted its 1,368: 64 unread input bits
(``in_addr`` and ``reg_wdata``), 1,027 spare outputs, 173 unused adder outputs at the top and 104 unused read
data bits of the register files.

Still open
----------

- The flat timing script classes unannotated drivers as the package check did before, so a loaded input port
  without parasitics would read there as a driver without a load. It was not changed in this work.
- Sign-off was not run on the layouts above, and every figure rests on the flow's own extraction and the
  register files' typical-only views, so all are estimates. The layouts are the flow's first at 909 ps, not a
  release.
