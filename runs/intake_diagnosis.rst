Diagnosis of the top's intake hold, T0's paths and the crosstalk cures
=====================================================================

Before any change to the top's clock structure we laid the top out from release 1.1's sources with release
1.1's tree and the crosstalk cures on at placement, tree and routing, and read the tree before its repair
and the global routes before theirs. This is run a0 of the record Attempts of release 1.2. The figures come
from ``make top-diagnosis`` (``scripts/intake_diagnosis.tcl`` on the tree, ``scripts/cure_reading.tcl`` on
the global routes), run on that layout. Paths through the register files and banks rest on typical-only or
abstract timing views, so the slacks are estimates.

Intake hold
-----------

The intake pins have a minimum input delay of 0 ps from the mean clock arrival, and T0's beat fields capture
them through one port buffer. At the fast corner every such path needs about 60 ps more delay to meet the
repair's margin of 10 ps::

    intake pins to their registers at the fast corner, hold slack and the hold needed for a margin of 10 ps
      bus                bits     worst mean need most need
      in_valid              1       0.4       9.6       9.6
      in_lane_valid         8     -40.1      45.5      50.1
      in_addr             280     -52.7      59.4      62.7
      in_warp               6     -51.7      61.3      61.7
      in_beat               2     -51.0      60.9      61.0
      in_tag                8     -52.3      62.0      62.3

The 305 paths need 17,982 ps in all, which the repair met in this layout with 1,347 buffers between the
``in_addr`` port buffers and T0. The need is not wire: a path from ``in_addr[100]`` is a port buffer and 18 ps of delay. It is the 5%
derates on two clock paths of about 330 ps at the fast corner that share nothing, since a port's path gets no
credit for the tree's common path, together with the 8 ps of uncertainty and the 10 ps margin. T0 sat at
the balanced arrival of the tree (533 to 540 ps by the flow's slow estimate), and in release 1.1's flat
timing ``u_intake.head_addr[17]`` was its latest leaf. ``in_valid`` reaches ``head_valid``, which
is not a beat field and needs 9.6 ps.

T0's fan-out
------------

Every path that leaves T0's beat fields, by the class of its end, with the worst end of each class. T1's
copies are the registers that take T0's bits through at most a select (``t1_line``, ``t1_warp``, ``t1_beat``,
``t1_tag``); the other T1 registers take them through the folds, the compares and the ranks::

    paths from T0, hold at the fast corner
      class                                ends     worst    median
      T1 copies                             280      17.5      55.3
      scan input of another T0 flop         301      18.2      28.7
      scan input elsewhere                    2      23.9      44.0
      T1 other                              267      45.0      82.8
      in_ready register                       1     144.2     144.2
      bank pin                                1     167.2     167.2
    paths from T0, setup at the slow corner
      in_ready register                       1      12.2      12.2
      T1 other                              267      46.1     383.3
      bank pin                                1     415.6     415.6
      T1 copies                             280     620.9     714.3
    paths from T1's copies, hold at the fast corner
      steer stage and spine registers       280      11.8      76.2

An offset of T0 alone would move the intake's need onto the copies, whose hold slack is a median of 55 ps.
The copies in turn meet the steer stage with a median of 76 ps, and the rest of T1 with 114 ps. Setup has
room everywhere that an earlier T0 would take it: the tightest setup from T0 is to ``in_ready`` (12.2 ps
before repair) and to the merge stage's counts (46.1 ps), and an earlier launch only helps those. The paths
into the group from balanced registers are the two clock gates' enables, with 253 and 319 ps of setup.

The script also tabulates a single offset for T0 and the copies together against the hold that it saves at
the intake and costs on the paths that leave the group (scan inputs aside, since the re-order stitches the
group as one run). Hold repair granularity aside, a single offset of 55 to 60 ps costs least::

      offset  intake ends      intake ps leaving ends     leaving ps
          40          303           5813           22            486
          50          281           2921           47            789
          60          214            275          128           1614
          70            0              0          278           3652

The same figures by end, written with ``SLACKS``, gave the graded offsets of the Clocking section of the
specification: T0 ahead of T1, and T1 ahead of the steer stage, each boundary taking part of the intake's
need within the hold slack that its paths have.

Crosstalk cures
---------------

The electrical repair at global route, run as the flow runs it, added 3,816 buffers on 3,073 nets. Each
buffer was traced back to the net it was put on::

    class                          nets  buffers  median length  top layers; drivers
    among the banks only           2684     3409        63.3 um  M4 646 M5 645 M6 494 M7 671; BUFx2 648 SDFHx1 556 BUFx3 478
    meets a bank pin                375      393        55.9 um  M5 91 M6 77 M7 141; hailstone_bank 214 INVx1 125 BUFx3 28
    meets a bank pin, and crosses   14       14        59.3 um  M7 14; hailstone_bank 7 INVx1 7

The tool's message speaks of nets into or over blocks (RSZ-9972, 3,603 nets), but nine in ten of the cured
nets neither meet a bank pin nor cross a bank: they are long nets of the spine, which lies among the four
banks. Across all 19,986 nets, what decides a cure is the length against the driver's strength. A net driven
by ``SDFHx1`` is cured from about 10 um, and no uncured one is longer than 30 um; for ``BUFx4`` the cured
ones start at 54 um and uncured ones reach 75 um. Of the 1,161 cured nets driven by ``BUFx2`` and ``BUFx3``,
1,087 are driven by the timing-driven placer's own buffers (``rebuffer``), which it had sized for ideal
clocks and which the cure then buffered again. Only 14 nets cross a bank, on M7.

The pins of the banks and of the top are fixed, and the nets that meet a bank pin are cured for the length
of their run in the spine and their drivers, mostly the bank's own output buffers and single inverters. No
choice of pin would shorten them, so pin assignment cannot remove these cures (review finding P5).

What followed
-------------

- The intake's need is met in the clock structure: T0's beat fields and all of T1's data registers are
  clocked early from taps of the tree (specification, Clocking), T1 less early than T0. T1 as a whole joins
  the group because its other registers meet T0 through logic with only 45 ps of hold at worst.
- The placer keeps none of its own buffers, and repair may size the scan flops within their family, so that
  long nets are driven by cells that the cure accepts or that it buffers once.
- The cures stay on at every stage. The attempts and their figures are in Attempts of release 1.2.

Not checked
-----------

Crosstalk itself is not analysed: the cures are the layout tool's, and sign-off does not judge noise. The
classes come from global routing guides, not from detailed routes.
