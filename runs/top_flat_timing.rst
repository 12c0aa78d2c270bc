Flat timing of the assembly
===========================

``make flat-timing`` links the top's final netlist with the bank's, reads the top's extraction and the bank's
once for each instance (``read_spef -path u_bankN``), and times the whole in OpenSTA with the top's
constraints for the mode and the bank's SRAM derates. For every bank port it reports the budget from the
bank's sign-off configuration, the share of the cycle that the top takes (counted from the mean clock
arrival at that bank's registers, as the bank's constraints count it), and the flat setup and hold slack
through the pin. In the functional mode it also gives the insertion delay and skew of ``core_clk`` from the
corner pin to every register and SRAM clock pin of both levels, without derates. Both netlists and
extractions are the flows' own (the layouts of the final build in the route record). The SRAM arcs rest on
its typical-only model, so the figures are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Ports timed
     - Worst flat setup
     - Worst flat hold
     - Over budget
     - Insertion delay
     - Skew
   * - func, slow
     - 1,348
     - +54.7 ps (``u_bank2/sts_merge``)
     - +108.7 ps
     - 46
     - 485.1 ps
     - 27.1 ps
   * - func, fast
     - 1,348
     - +286.2 ps
     - +46.5 ps (``u_bank1/drn_lanes[18]``)
     - 8
     - 317.6 ps
     - 26.0 ps
   * - shift, slow
     - 216
     - +4,642.9 ps
     - +147.3 ps
     - 2
     - measured in func
     - measured in func
   * - shift, fast
     - 216
     - +4,804.6 ps
     - +58.6 ps
     - 2
     - measured in func
     - measured in func

No port has negative flat slack. The latest sink is an SRAM write clock in ``u_bank1`` and the earliest a port
register of ``u_bank2``, so the top's registers lie inside the banks' spread, as the tree builder placed
them by the banks' insertion delays. The limits are 595 ps and 100 ps.

Budgets that the top overruns
-----------------------------

At the slow corner the top takes more than the bank's output budget of 550 ps on the status and credit
ports, for example::

    port u_bank3/sts_alloc    output budget 550  top uses 742.2  setup  +76.4  hold +277.7  FAIL
    port u_bank3/ins_credit   output budget 550  top uses 686.2  setup +122.8  hold +286.8  FAIL
    port u_bank3/scan_out[7]  output budget 500  top uses 633.3  setup +112.3  hold +305.8  FAIL

The ``sts_*`` pulses feed the 32-bit event counters of the register block, whose carry chains take most of
the cycle after the pin, and ``ins_credit`` of the upper right bank runs to the admission logic at
the foot of the spine. The budget notes estimated neither. The scan outputs of the last bank in each chain
go straight to the top's ``scan_out`` ports, whose own output delay is already half the period, so the two
budgets together exceed the cycle. The flat slack stays positive on all of them, because the bank drives
these ports well inside its own share. They stand as open items.

Scan shift
----------

In scan shift the data ports have no path, since ``scan_en`` holds every flop on its scan input, and the
report says so for each. 56 scan ports also have no timed path. The mean clock arrival of the banks' registers
was at first minus infinity in this mode, since OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so these ports most likely end on gated flops inside the bank; this was not traced
further. The script
counts them as failures, because it could not time them. The sign-off check times shift mode with its own
handling of the gates.

Bad input
---------

``make flat-timing-bad`` swaps the three trunk buffers of the final netlist for ``BUFx2_ASAP7_75t_R`` and
times it at the slow corner in the functional mode. The check failed as it should::

    insertion delay at slow: 603.9 ps at u_bank1/u_pipeline.u_sram_c.u_macro/wclk, 43481 sinks, limit 595 ps
    FAIL insertion delay

Not checked
-----------

The script reads the flows' extractions, not sign-off's. Nets that the SPEF leaves out are counted, and the
204 found all drive no load. Hold is judged against 0 at every port, as the budgets' earliest delays are 0.

After the denser grid
---------------------

The same script on the top rebuilt with the denser grid (the top's sign-off record, fourth run), run by hand on
the final netlists and extractions: insertion delay 493.1 ps and skew 27.1 ps at the slow corner, 323.1 ps and
26.0 ps at the fast corner. The worst flat setup slack through a bank port is +51.0 ps at the slow corner
(``u_bank2/sts_overflow``) and the worst hold +52.6 ps at the fast corner. The top still takes more than the
bank's output budget on 45 ports, worst 735.3 ps of 550 on ``u_bank2/sts_overflow``, and the 56 scan ports
still have no timed path in shift.

After the credit and status registers
-------------------------------------

Three changes followed from the overruns above: the top registers the banks' ``ins_credit`` and ``sts_*``
before its counters (the specification's Insert credits), each top scan chain ends on a top flop after the
last bank instead of on that bank's ``scan_out``, and in scan shift the script holds only the scan flops' SE
pins at 1 and leaves the clock gates' test enables free, since the timer passes no edge through a gate whose
test enable is held. Before the last change went into a build, the script was run on the earlier layout in
shift at the slow corner: all 1,348 bank ports were timed, and only the eight ``scan_out`` ports of
``u_bank3`` failed, on the budget, as the old chain order made them.

``make flat-timing`` on the top rebuilt with all three changes and with scan_en's tree repaired (the layout of
the top's seventh sign-off run) passed in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Ports timed
     - Worst flat setup
     - Worst flat hold
     - Over budget
     - Insertion delay
     - Skew
   * - func, slow
     - 1,348
     - +376.3 ps (``u_bank1/scan_out[7]``)
     - +93.6 ps
     - 0
     - 462.8 ps
     - 31.3 ps
   * - func, fast
     - 1,348
     - +692.5 ps
     - +44.1 ps (``u_bank0/drn_stamp[2]``)
     - 0
     - 297.0 ps
     - 27.0 ps
   * - shift, slow
     - 1,348
     - +9,376.3 ps
     - +93.6 ps
     - 0
     - measured in func
     - measured in func
   * - shift, fast
     - 1,348
     - +9,692.5 ps
     - +44.1 ps
     - 0
     - measured in func
     - measured in func

The port that comes closest to its budget is ``u_bank2/scan_in[7]`` at the slow corner, where the top takes
404.8 of its 500 ps. The status and credit ports now end on the top's new registers: ``u_bank3/sts_alloc``,
the worst before at 742.2 ps, takes 219.7 ps, and the most that any of them takes is 312.8 ps
(``u_bank3/sts_victim``). In shift the data ports
are timed too, since their paths now reach the clock gates' enables. The insertion delay's latest sink at the
slow corner is a register of the top (``u_intake``), the earliest a port register of ``u_bank1``.

The script now also reports the worst setup and hold over every endpoint of both levels, the banks' own paths
included, and fails on a negative one. On the same layouts in the functional mode: setup +54.4 ps at the slow
corner (``u_l1_stage.oldest_stamp[11]``) and hold +8.4 ps at the fast corner, on a scan input inside
``u_bank2``'s drain queue, where the bank's own sign-off read +7.1 ps at its worst. Every figure here rests on
the register files' typical-only view, so all are estimates.

Final layouts
-------------

On the layouts of the bank's and the top's tenth runs, with the scan chains ordered by clock group, ``make
flat-timing`` passed in both modes and at both corners. The top's constraints are now read with their
reference pins resolved as sign-off resolves them for the top, among the top's own registers (450.5 ps at
slow on the flow's extraction), where before the mean was taken over the banks' registers too (443.0 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Final
   * - Worst setup over every endpoint, ``func`` at slow
     - +54.4 ps
     - +34.4 ps (``u_l1_stage.oldest_stamp[5]``)
   * - Worst hold over every endpoint, ``func`` at fast
     - +8.4 ps
     - +11.5 ps (a scan input in ``u_bank3``'s drain queue)
   * - Worst bank port, setup at slow and hold at fast
     - +376.3 ps and +44.1 ps
     - +328.7 ps and +54.1 ps
   * - Closest port to its budget
     - 404.8 of 500 ps
     - 400.6 of 500 ps (``u_bank2/scan_in[7]``)
   * - Insertion delay and skew at slow
     - 462.8 ps and 31.3 ps
     - 463.0 ps and 25.1 ps

All 1,348 bank ports were timed in both modes, and none is over its budget. The hand-off package's own check
times the same assembly from the package alone and finds every worst slack within 0.1 ps of these (the
hand-off record).

Release 1.2
-----------

``make flat-timing`` on release 1.2's top (the layout of commit 03d798b's flow) with the released banks. The
hand-off constraints declare the early branch as ``core_clk_early`` in these single-corner sessions. The
insertion delay and skew count every register and register file of both levels, the early group included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO's top)
     - Release 1.2
   * - Worst setup at slow over every endpoint
     - +22.1 ps
     - +47.4 ps (``u_l1_stage.oldest_stamp[2]``)
   * - Worst hold at fast over every endpoint
     - +11.5 ps
     - +8.5 ps (``u_intake.head_addr[77]``)
   * - Shift mode, setup at slow and hold at fast
     - +155.6 ps and as in functional mode
     - +187.9 ps and +10.1 ps
   * - Worst bank port, setup at slow and hold at fast
     - +269.9 ps and +53.7 ps
     - +276.7 ps (``u_bank1/scan_out[1]``) and +37.5 ps (``u_bank3/drn_oldest_stamp[3]``)
   * - Closest port to its budget
     - 468.6 of 500 ps
     - 473.2 of 500 ps (``u_bank2/scan_in[7]``)
   * - Insertion delay at slow
     - 463.0 ps
     - 484.4 ps (a register file write clock in ``u_bank3``)
   * - Skew at slow and at fast
     - 25.4 ps
     - 92.2 ps and 68.8 ps, from ``u_intake.head_addr[277]`` at 392.2 ps to the latest sink

The skew is now the early group's lead over the latest register of either level. None of the 1,348 bank
ports is over its budget in either mode or corner.
