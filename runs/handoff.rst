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
1,948 loaded drivers without parasitics, which the record above of the earlier run does not list. The cause was not looked into.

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
