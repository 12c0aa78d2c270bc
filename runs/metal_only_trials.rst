Metal-only trials of release 1.3
================================

Release 1.3's spare islands are there so that a fix after tape-out can be made in metal alone. We took one
paper fix at each level through the metal-only stage of the ECO flow (``eco/metal_fix.tcl``) on a copy of
release 1.3's final layouts, as built in this tree by ``make top-final bank-views`` (4 threads). These are
trials, not releases: the design, its layouts and its sign-off configurations are unchanged. ``make
trial-bank`` and ``make trial-top`` (both: ``make trials``) start from ``build/layout/<level>/6_final.odb``
and run the stage, the GDS merge, the sign-off command's frozen check, the equivalence proof against the
patched RTL and the timing of the fixed paths.

The stage reads a fix description of gate statements. Each names a spare kind, its inputs and the pin its
output takes over, by register pins, ports and other new gates, never by a net name, since net names change
from build to build. A reference ``{inverse REF}`` takes the output of an existing inverter loaded by
``REF``'s net. The stage takes the nearest free spare of the kind within 50 um of every net it joins,
writes ``allocation.txt``, reconnects the pins, destroys the touched nets' wires and routes them from
incremental global routes. It then compares every cell's master, place, orientation and status with the
start and stops if one changed. The crosstalk cures are off and it runs no repair. A hold pad, where one is
needed, is a spare buffer written into the fix.

Top: HOLD resets to 0x20
------------------------

The patch changes HOLD's reset value from 0x40 to 0x20. Two AO22 do it: bit 6's next state ANDed with the
reset synchronizer's ``QN`` (not-reset), and bit 5's next state ORed with the reset, which the stage found
as the output of the inverter that the synchronizer's ``QN`` already feeds. Each takes over its flop's
``D`` pin.

The HOLD flops stand at x = 49 to 53 um in the left channel. Each register-front island holds one AO22, so
the second came from the next island (islands 00 and 01 are 35.5 um apart):

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Island
     - Place (um)
     - Distance to the pins' centre
     - Farthest net it joins
   * - bit 6, AND not-reset
     - ``spare_01_ao22_0``
     - 01 (``core_clk``)
     - 60.9, 106.8
     - 16.9 um
     - 33.5 um
   * - bit 5, OR reset
     - ``spare_00_ao22_0``
     - 00 (``reg_clk``, mouth)
     - 25.4, 106.8
     - 18.5 um
     - 24.8 um

Nine nets were touched and seven had wires to destroy (the two flops' old ``D`` nets, the synchronizer's
``QN`` net, the inverter's output, the tie nets of islands 00 and 01). The router ended with 0 violations.

Bank: flush while spare_in[1] is high
-------------------------------------

The patch makes the boundary register ``flush_q`` take ``cfg_flush | spare_in[1]``, an extra term in the
drain queue's eligibility enable, fed from a spare input of the insert group (east edge, 46.7 um, beside
``cfg_flush`` at 43.8 um). One AO22 with its second pair on the tie-high net is the OR, and it takes over
``flush_q``'s ``D`` pin. The first run wired ``spare_in[1]`` straight to the AO22, which missed hold at FF by
6.8 ps, because the spare pin has no input buffer and the port's budget gives no minimum delay::

    spare_in[1] (in)                     114.6
    spare_07_ao22_0/Y                    137.7
    flush_q$_DFF_P_/D                    138.4   data arrival time
    library hold time                    145.2   data required time
                                          -6.8   slack (VIOLATED)

The fix now passes the pin through a spare buffer first. Both came from island 07, beside ``flush_q``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Place (um)
     - Distance to the pins' centre
     - Farthest net it joins
   * - pad of ``spare_in[1]``
     - ``spare_07_buf_0``
     - 96.7, 36.6
     - 20.7 um
     - 20.7 um
   * - OR of ``cfg_flush`` and the pad
     - ``spare_07_ao22_0``
     - 96.6, 36.9
     - 10.3 um
     - 15.8 um

Six nets were touched, three had wires to destroy, and the router ended with 0 violations.

Results
-------

The frozen check, ``signoff run signoff/trials/<level>_<name>.toml --only frozen --out
build/trial_<level>_frozen``, keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against the
start, the level's final DEF as built::

    bank: PASS  frozen       4 of 4 items passed, 72 s
          base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
    top:  PASS  frozen       4 of 4 items passed, 46 s
          base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

The equivalence proof of each trial's routed netlist against the patched RTL passed (scan held off, the
banks black boxes at the top)::

    hailstone_bank_flush_spare_in/final.v: EQUIVALENT (exit 0)
    hailstone_ct_hold_reset/final.v: EQUIVALENT (exit 0)

``make trial-equivalence-bad`` proved the top's trial netlist against the unpatched RTL and got
NOT-EQUIVALENT (exit 1), as it must. ``make metal-fix-bad`` stopped the stage on a gate that joins the
register front and the spine: "no free xor2 spare within 50.0 um of every net it joins".

Slack of the fixed paths, worst path through each spare, on the trial's own extraction, against the worst
path to the same end in the start layout (``make trial-<level>``, ``timing.txt``):

.. list-table::
   :header-rows: 1

   * - End
     - Setup at SS, start
     - Setup at SS, trial
     - Hold at FF, start
     - Hold at FF, trial
   * - top ``u_reg_block.hold[6]`` D
     - +383.9 ps
     - +323.2 ps
     - +59.7 ps
     - +59.1 ps
   * - top ``u_reg_block.hold[5]`` D
     - +385.6 ps
     - +290.0 ps
     - +62.7 ps
     - +82.4 ps
   * - bank ``flush_q`` D
     - +258.4 ps
     - +193.8 ps
     - +28.4 ps
     - +4.5 ps

A spare gate with its wires (wire to its input, the cell with its load, wire to the next pin) adds:

.. list-table::
   :header-rows: 1

   * - Spare
     - At SS (setup path)
     - At FF (hold path)
   * - top AO22, bit 6 (33.5 um of reach)
     - 51.1 ps
     - 27.5 ps
   * - top AO22, bit 5 (24.8 um)
     - 66.9 ps
     - 28.7 ps
   * - bank AO22 (15.8 um)
     - 54.0 ps
     - 21.0 ps
   * - bank BUFx2 (20.7 um)
     - 30.9 ps
     - 14.3 ps

An AO22x2 with its wire thus costs 50 to 67 ps at SS, more than the 20 to 40 ps that the plan assumed for
a spare gate (its setup reserve). All three ends have more than that to spare, but a fix on a path that
holds only the +50 ps reserve would not fit with one AO22. The wire itself adds little (0.4 to 2.3 ps in,
up to 1.3 ps out); the cell's own delay dominates.

Release run
-----------

The figures above are those of the first build of release 1.3's layouts. ``make signoff`` runs ``make
trials`` too, and in release 1.3's release run (Release 1.3), on layouts whose bank tree feeds its SRAM clock
buffers one level higher, both trials passed again with the same allocation::

    bank: PASS  frozen       4 of 4 items passed, 41 s     nets touched 6, cells unchanged 58573
          hailstone_bank_flush_spare_in/final.v: EQUIVALENT (exit 0)
    top:  PASS  frozen       4 of 4 items passed, 32 s     nets touched 9, cells unchanged 61633
          hailstone_ct_hold_reset/final.v: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - End, or spare
     - Setup at SS, start and trial
     - Hold at FF, start and trial
     - Spare with its wires, SS and FF
   * - top ``u_reg_block.hold[6]`` D, ``spare_01_ao22_0``
     - +444.8, +370.3 ps
     - +54.7, +64.5 ps
     - 51.6, 31.2 ps
   * - top ``u_reg_block.hold[5]`` D, ``spare_00_ao22_0``
     - +441.7, +345.9 ps
     - +59.4, +81.9 ps
     - 65.1, 29.3 ps
   * - bank ``flush_q`` D, ``spare_07_ao22_0``
     - +257.3, +187.4 ps
     - +29.2, +6.2 ps
     - 56.3, 21.5 ps
   * - bank ``flush_q`` D, ``spare_07_buf_0``
     - same end
     - same end
     - 31.4, 14.5 ps

Not run
-------

Only the fixed paths were timed. The trials' whole-level timing, DRC, LVS, antenna and the rest of sign-off
were not run on the copies, and neither was flat timing with the bank trial's netlist. The router's own
check found 0 violations in both. The top trial leaves the bank as built, and the bank trial is not taken
up to the top. The patched RTL was not simulated. The top trial uses the register front's ``reg_clk``
island for a gate (not a flop), which is only combinational logic between ``core_clk`` flops, so no
crossing arises; the crossing check was not run to show it.

Both grades
-----------

From release 1.4 the trials time their fixed paths, and the same ends in the start layout, at 1000 and at
909 ps, and ``make trials`` fails when a fixed path's setup slack at SS is below 0 at 909 ps. The timing script
checks that ``core_clk`` has the period it was given. ``make trial-timing-bad`` times the top trial at 500 ps,
where it must fail, and it did::

    FAIL fixed path hold_6_clear at 500 ps: setup slack -249.6 ps at u_reg_block.hold[6]$_DFFE_PP_/D, below +0.0 ps
    FAIL fixed path hold_5_set at 500 ps: setup slack -272.6 ps at u_reg_block.hold[5]$_DFFE_PP_/D, below +0.0 ps

``make trials`` at commit f8948d3 ran both fixes on the flow's first layouts at 909 ps, which are not yet
closed and are not a release. The spare stage placed the islands again. The top's gates came from islands
02 and 09 (24.4 and 34.2 um to the farthest net each joins), and the bank's again from island 07. Both frozen checks
passed (4 of 4 items, 0 cells added, removed, resized or moved), and both netlists were EQUIVALENT to their
patched RTL.

.. list-table::
   :header-rows: 1

   * - End, or spare
     - Setup at SS, start and trial, 1000 ps
     - Setup at SS, start and trial, 909 ps
     - Hold at FF, start and trial
     - Spare with its wires, SS and FF
   * - top ``u_reg_block.hold[6]`` D, ``spare_02_ao22_0``
     - +349.6, +250.4 ps
     - +258.6, +159.4 ps
     - +64.9, +54.6 ps
     - 61.9, 24.7 ps
   * - top ``u_reg_block.hold[5]`` D, ``spare_09_ao22_0``
     - +362.6, +227.4 ps
     - +271.6, +136.4 ps
     - +50.0, +72.6 ps
     - 76.2, 33.8 ps
   * - bank ``flush_q`` D, ``spare_07_ao22_0``
     - +286.1, +221.1 ps
     - +215.1, +150.1 ps
     - +19.2, +8.2 ps
     - 55.8, 21.3 ps
   * - bank ``flush_q`` D, ``spare_07_buf_0``
     - same end
     - same end
     - same end
     - 30.9, 14.4 ps

Every fixed path keeps more than 130 ps at 909 ps. The top's second AO22, 34.2 um from the farthest net it
joins, took 76.2 ps at SS, more than the 51 to 67 ps of release 1.3's trials, so one spare gate with its wire
can cost more than the 67 ps that the reserve count below assumes.

Reserve at the 1.1 GHz grade
----------------------------

At 1.1 GHz a metal-only fix can touch only a path with more setup slack than one spare gate with its wire.
``make reserve`` times the bank, the top alone (with the banks as their slow views) and the flat assembly at
SS from the grade's written constraints, and counts the end points by setup slack. It fails where the
constraints' period is not 909 ps or a loaded net lacks parasitics, and ``make reserve-bad`` saw both::

    period: FAIL core_clk has a period of 1000.0 ps in hailstone_bank_func.sdc, the grade's is 909.0 ps
    unannotated: FAIL 25501 loaded drivers without parasitics

On the layouts above (commit f53d4a2 for the script) and on release 1.3's layouts, with constraints written
for each at 909 ps:

.. list-table::
   :header-rows: 1

   * - Setup slack at SS, 909 ps
     - Bank, 1.4 build
     - Top, 1.4 build
     - Flat, 1.4 build
     - Bank, 1.3
     - Top, 1.3
     - Flat, 1.3
   * - below 0 ps
     - 0
     - 0
     - 0
     - 73
     - 18
     - 310
   * - 0 to 20 ps
     - 0
     - 0
     - 0
     - 54
     - 7
     - 223
   * - 20 to 40 ps
     - 0
     - 0
     - 0
     - 52
     - 32
     - 240
   * - 40 to 67 ps
     - 21
     - 40
     - 122
     - 180
     - 94
     - 814
   * - 67 to 100 ps
     - 96
     - 133
     - 519
     - 676
     - 190
     - 2,678
   * - 100 to 200 ps
     - 1,343
     - 501
     - 5,333
     - 1,414
     - 456
     - 5,096
   * - 200 to 400 ps
     - 4,770
     - 880
     - 19,156
     - 4,339
     - 804
     - 18,045
   * - 400 ps and more
     - 13,860
     - 9,545
     - 64,981
     - 13,302
     - 9,498
     - 62,705
   * - Worst
     - +54.5 ps
     - +52.7 ps
     - +52.7 ps
     - -26.4 ps
     - -36.5 ps
     - -36.5 ps
   * - More than 67 ps
     - 20,069 of 20,090
     - 11,059 of 11,099
     - 89,989 of 90,111
     - 19,731 of 20,090
     - 10,948 of 11,099
     - 88,524 of 90,111

The flat count takes each bank's end points four times. End points without a timed path are counted apart: in
the new bank 10,305 (9,979 scan and test enables held by the functional mode, 192 spare outputs, the spare
flops' pins and 3 register-file write clocks), in release 1.3's 10,304, and 5,364 at the top in both. With 77 ps, just over the
top trial's AO22, 89,771 flat end points (99.6%) qualify on the new layouts and 87,750 (97.4%) on release 1.3's.
These figures rest on the flow's extraction and the register files' typical-only views, so they are estimates,
and the new layouts are not closed at the grade.
