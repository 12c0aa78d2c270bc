ECO of release 1.1 on the routed top
====================================

Release 1.1 changes the bucket and signature folds of the merge stage (specification, Release 1.1). The
banks do not change, so the change was made as an ECO on release 1.0's routed top, which make rebuilds from
the frozen scripts. ``make eco-final`` runs it in four stages, each with its own database in
``build/eco/layout/hailstone_ct``: the cones of the patched netlist, the edit with its incremental route, the
repair on extracted wires and the top's own final stage. The whole ECO takes under a minute on four threads.

The edit
--------

Synthesis of the patched copy gives 15,288 cells against release 1.0's 15,232. The fan-in cones of the 112
changed registers (``u_merge.t1_bucket`` and ``u_merge.t1_signature``) hold 651 cells: 163 full adders used
as three-input XORs, 75 XOR and XNOR gates, 149 AND-OR gates and 264 inverters. They end on 278 register
outputs of the intake head (264 bits of ``head_addr``, the eight of ``head_tag`` and the six of ``head_warp``),
which exist by name in the routed top. The same cones in release 1.0's netlist hold 664 cells, and both
have a logic depth of five cells (``make eco-depth``).

The script builds the cones from new cells and nets, moves each changed register's D pin onto its new cone and
removes every cell that then drives nothing, until none is left. That took out 212 cells: the parts of the old
folds that served no other register, with 15 repair buffers and inverters on them, and the seven inverters
that drove nothing in release 1.0 (``rebuffer168``, ``rebuffer170``, ``rebuffer172`` and ``rebuffer174``,
INVx2; ``rebuffer671``, INVx5; ``rebuffer673``, INVx8; ``rebuffer680``, INVx3). The rest of the old cones also
feeds the bank fold and the ranks, so it stays. New cells are placed at the mean of the pins they connect to
and legalised with every old cell locked. The 541 nets whose pins changed lose their wires and are routed
again from incremental global routes, and detailed routing ended with no violation.

The first edit tied the new cones straight to the intake head's register outputs, which also start the top's
critical paths into ``in_ready`` and the merge's counts. On the routed edit ``u_intake.head_addr[213]`` then
drove 15 loads with a 234 ps slew, and setup at the slow corner fell to -26.8 ps on the flow's extraction,
against +30.2 ps for release 1.0 on the same extraction::

    15   14.8  234.0  185.9  675.8 ^ u_intake.head_addr[213]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
                                     -26.8   slack (VIOLATED)

Each cone end now gets a tap buffer (BUFx2) beside its register, and the new cones hang on the tap. The
critical net sees one small load, and the folds, which have slack to spare, take one more cell. The routed
edit then read +15.2 ps before any repair.

Repair with the crosstalk cures
-------------------------------

The repair runs with the layout tool's crosstalk cures on again (``eco_repair_policy`` in tools/), which
release 1.0 had turned off. The clock tree's 421 cells are locked through it: in a first run its
legalisation moved two leaf buffers by 0.05 and 0.11 um to make room, which the frozen clock tree check
failed.

The cures found 1,960 nets into or over the banks that need sharper edges and 70 slew misses. Electrical
repair inserted 1,640 buffers in 1,628 nets and resized 815 cells, and hold repair then added 173 buffers.
In all the repair added 1,824 cells and resized 766. The same repair with the cures off, run once from the
same routed edit outside the flow, added and resized nothing, since setup and hold were already above the
10 ps margins.

.. list-table:: Repair of the ECO, flow's extraction
   :header-rows: 1

   * - Repair
     - Cells added
     - Setup at SS
     - Hold at FF
   * - cures off (not kept)
     - 0
     - +15.0 ps
     - +11.3 ps
   * - cures on (the ECO)
     - 1,824
     - +21.7 ps
     - +12.7 ps

Results
-------

Sign-off's figures are from its run on the ECO's final top (frozen, equivalence, RTL, structure, slack,
electrical, clocks, placement, routing and parasitics), the flat figures from ``make eco-flat-timing`` with
the released banks. Release 1.0's are its tenth runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, sign-off
     - +44.7 ps
     - +39.4 ps
   * - Hold at FF, sign-off
     - +11.4 ps
     - +12.4 ps
   * - Flat setup over every endpoint
     - +34.4 ps
     - +22.1 ps (``u_merge.t1_left[6]``)
   * - Flat hold over every endpoint, at FF
     - +11.5 ps
     - +11.5 ps (a bank's scan input)
   * - Insertion delay and skew, flat at SS
     - 463.0 ps, 25.1 ps
     - 463.0 ps, 25.4 ps
   * - Placed cells of the top, taps aside
     - 19,114
     - 21,655
   * - Cell area of the top
     - 3,321.6 um2
     - 3,513.8 um2

The frozen check compares the final top with release 1.0's final DEF. Pins, pin order, outline and clock
tree are unchanged. Its figures are 2,753 cells added (651 cone cells, 278 taps and the repair's 1,824),
212 removed, 749 resized, 1,621 moved by the repair's legalisation and 7,519 nets rerouted. Equivalence with
the patched synthesis and the RTL check against the patched RTL pass.

Flat setup fell more than the top's own, because the worst flat paths start at the intake head, whose nets
now carry the taps, and run to the merge's counts. They still meet with 22 ps. Every figure rests on the
register files' typical-only views and is an estimate.

Not run here: DRC, LVS, power, IR drop and the function checks of the ECO's sign-off, which its full run and
the release run cover. The cures-off repair was one run outside the flow, with the flow's extraction only.
