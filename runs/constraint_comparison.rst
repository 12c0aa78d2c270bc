Comparison of the flow's timing and sign-off's on the early group's paths
=========================================================================

Release 1.2's top signed off with a worst hold of +6.7 ps at the fast corner, from ``in_addr[194]`` to
``u_intake.head_addr[194]`` in the early group, while the flow's last report put that path at 10 ps or
more. The hold repair keeps a margin of 10 ps, so the path got no buffer and the margin was lost between
the flow and sign-off. We compared the two endpoint by endpoint on every path that starts or ends in the
early group or starts at an intake pin: hold at FF and setup at SS, functional mode.

``make constraint-comparison`` times a flow database with its extraction in the layout tool's timer, once
with both corners in one session (as the flow's stages load them, the early branch given back to
``core_clk``) and once for each corner alone (as sign-off loads them, ``core_clk_early`` kept). It then
joins each endpoint's worst slack with sign-off's from a sign-off output folder
(``signoff run signoff/hailstone_ct.toml --only slack --out DIR``). ``COMPARISON_LAYOUT`` and
``COMPARISON_SIGNOFF`` name the inputs.

Cause
-----

Each candidate was tested on release 1.2's final top, on the path from ``in_addr[194]``:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold slack at FF
   * - Layout tool, both corners, the flow's own extraction (the flow's last report)
     - +10.2 ps
   * - Layout tool, fast corner alone with ``core_clk_early``, the flow's own extraction
     - +10.3 ps
   * - Layout tool, fast corner alone, sign-off's extraction
     - +7.2 ps
   * - OpenROAD (sign-off's timer), fast corner alone, the flow's own extraction
     - +9.9 ps
   * - OpenROAD, fast corner alone, OpenROAD's extraction of the flow's DEF
     - +6.7 ps
   * - Sign-off
     - +6.7 ps

The kind of session moves the path by 0.1 ps, and the timer by about 0.4 ps. The extraction moves it by
3.2 ps. The flow extracted the routed top with the layout tool's own extractor, and sign-off extracts it
with OpenROAD's from the DEF, with the same rules file and via resistances. On the early branch's clock
nets the layout tool's extraction has about 5% less capacitance (``clknet_2_0__f_core_clk`` 17.7 against
18.7 fF, ``clock_early_head_clock`` 15.0 against 15.6 fF), so the group's capture clock at FF arrives 9 ps
later at sign-off (270.1 against 261.2 ps) while the reference register that the intake's delays count
from moves only 5.6 ps. Sign-off and the flow read the same constraints, so drivers, loads, uncertainty
and derates are the same in both; the bank views are the same files; the repair ran on extracted wires,
not on global routes, but on the layout tool's extraction. Reading the SPEF once or per corner does not
arise, since the final stage already read it for each corner.

The same comparison over all the group's endpoints, release 1.2 against its sign-off::

    hold at FF, functional mode, worst slack by endpoint on the early group's paths (ps)
      both            2177 endpoints, worst   +10.1, flow less sign-off: mean  +0.2, from  -9.7 to  +5.4
      fast            2177 endpoints, worst   +10.2, flow less sign-off: mean  +0.2, from  -9.7 to  +5.5
      sign-off        2177 endpoints, worst    +6.7
    setup at SS, functional mode, worst slack by endpoint on the early group's paths (ps)
      both            1712 endpoints, worst   +53.0, flow less sign-off: mean  -3.3, from -23.9 to  +6.5
      slow            1712 endpoints, worst   +53.0, flow less sign-off: mean  -3.4, from -23.9 to  +6.1
      sign-off        1712 endpoints, worst   +62.7

The intake's ends read 3 to 3.5 ps better in the flow than at sign-off, and the group's setup paths up to
24 ps worse. Elsewhere the two extractions differ in both directions, so the averages hide the tails.

Fix
---

The flow now extracts the routed top as sign-off does: ``flow/extract.tcl`` runs OpenROAD's extractor on
the stage's DEF, and the layout tool reads that SPEF for every corner. The routed repair stage first repairs
as before, on the layout tool's extraction, then reads sign-off's extraction and repairs hold once more to
the same 10 ps margin, places the new buffers with every other cell locked and routes their nets again. The
final stage reports on the same extraction, and writes it as the top's ``final.spef``. The repair's margin
is unchanged.

In the constraints, the several-corner deletion of ``core_clk_early`` is gone. The early branch is declared
in a file of its own (``constraints/hailstone_ct_early.sdc``), and the flow's stages that load both corners
call ``early_branch_to_core_clk`` (``flow/read_corners.tcl``) right after ``read_sdc``. The hand-off
constraints leave that file out, so the group is part of ``core_clk`` there, and they spell out each port
delay's resolved reference pin. ``make check-sdc-plain`` checks that the written text holds only SDC
commands, and the package check now also times the package with both corners in one session.

Before and after
----------------

Release 1.2 as built and the top rebuilt with the fix (``make top-final``), each judged by
``signoff run signoff/hailstone_ct.toml --only slack``. The worst endpoints at sign-off, hold at FF::

    release 1.2                                  sign-off     flow, both     fast alone
      u_intake.head_addr[194]  from in_addr[194]    +6.7          +10.2          +10.3
      u_intake.head_addr[77]   from in_addr[77]     +7.0          +10.1          +10.2
      u_intake.head_addr[97]   from in_addr[97]     +7.3          +10.3          +10.4
      u_intake.head_addr[94]   from in_addr[94]     +7.4          +10.4          +10.5
    with the fix
      u_intake.head_addr[38]   from in_addr[38]     +9.3          +10.0           +9.8
      u_intake.head_addr[215]  from in_addr[215]    +9.3          +10.0           +9.8
      u_intake.head_addr[212]  from in_addr[212]    +9.3          +10.0           +9.8
      u_intake.head_addr[37]   from in_addr[37]     +9.3          +10.0           +9.8

With the fix the group's ends agree to within 0.7 ps on average, hold and setup::

    hold at FF:  both 2178 endpoints, worst +10.0, flow less sign-off: mean -0.7; sign-off worst +9.3
    setup at SS: both 1712 endpoints, worst +62.2, flow less sign-off: mean -0.7; sign-off worst +62.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With the fix
   * - Top sign-off, setup at SS
     - +55.0 ps
     - +55.0 ps
   * - Top sign-off, hold at FF
     - +6.7 ps
     - +9.3 ps
   * - Flow's last report, setup at SS and hold at FF
     - +46.9, +10.1 ps
     - +54.6, +10.0 ps
   * - Cells added by the routed repair
     - 3
     - 110 (107 of them on sign-off's extraction)
   * - Hold buffers at the top
     - 126
     - 233
   * - Top placed cells, taps and end caps aside
     - 20,335
     - 20,442
   * - Flat setup at SS, flat hold at FF
     - +47.4, +8.5 ps
     - +55.0, +8.8 ps

The flat figures come from ``make flat-timing``, which reads the top's ``final.spef``, now OpenROAD's
extraction, so flat setup moves from +47.4 to +55.0 ps mostly by the extraction, not by the layout. Flat
skew at SS reads 91.0 ps and insertion 493.6 ps (92.2 and 484.4 ps in release 1.2). The 107 new hold
buffers leave 58 placed cells below the goal of 20,500 before the spares, which are counted apart.

The 0.7 ps that remains at the intake is the two timers: the layout tool reads those paths 0.5 ps better
than OpenROAD, and its two-corner session 0.2 ps better than its fast corner alone. The repair works to
the layout tool's figure, so sign-off reads +9.3 ps where the repair aimed at 10.

What was run and what was not
-----------------------------

Run: the sessions of the table under Cause, ``make constraint-comparison`` on release 1.2 and on the
rebuilt top, ``signoff run signoff/hailstone_ct.toml --only slack`` on both, ``make top-final``,
``make views``, ``make check-package``, ``make check-sdc-plain``, ``make check-sdc-plain-bad``,
``make flat-timing``, ``make pins-same``, ``make release-targets`` and
``make check-package-together-bad``.

Not run: the whole sign-off of either level, so the other checks (electrical, clocks, DRC, LVS, power and
IR drop among them) have not judged the rebuilt top, and power was not measured. Scan shift was compared
only as sign-off's figures show it. The bank is unchanged and was not laid out again. The comparison covers
the functional mode only. The package check compares one- and two-corner sessions on the top alone, with the banks as their
views, because this timer cannot read the flat assembly's several extractions for each corner, and a
two-corner session that reads them once times the fast corner differently (hold +6.1 against +10.1 ps in
shift). ``make check-package-together-bad`` sees that comparison fail on a copy whose constraints keep
``core_clk_early`` (hold at FF -120.2 against +8.8 ps).
