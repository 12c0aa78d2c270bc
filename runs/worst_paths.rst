Worst paths of each level and of the assembly
=============================================

``make worst-paths`` times the bank alone, the top alone with the banks as their slow and fast timing views,
and the flat assembly with both levels' final netlists and extractions (read as the flat timing record
describes), all in the functional mode. Each level gets one timer session for setup at the slow corner and
one for hold at the fast corner, with the derates and uncertainties of the constraints. A session lists the
five worst end points, after grouping the bits and entries of one register array or port bus, and the same
register of every bank, and reports the worst bit of each. The reports are in ``build/worst_paths``, one summary
per session, with the full timing report of each path beside it.

Depth is the number of cells that the data passes through, so it leaves out the launching register, port
or register file and the capturing register. The clock columns give the propagated arrival at the launch
and capture clock pins as the timer uses them, derates included. The timer then gives part of the gap back
as clock reconvergence pessimism, which the reports list. For a path from an input port the launch arrival
is that of the reference register, whose arrival is nearest the mean, since the port delays count from the
mean clock arrival at the registers. Places are the centres of the start and end cells in um, read from the
final DEFs. In the assembly a bank's cells are moved by its placement and orientation in the top's DEF.

Regions are coarse. In a bank, the register-file column is everything west of the register files' halos,
the pin edge is the eastmost tenth of the bank and every port, and between them a register is named by its
part (pipeline logic or queues) and any other cell by the half it lies in, west for the pipeline. At the
top, the spine lies between the banks, its lower third is called the intake at the bottom and its upper third
the L1 at the top. A cell inside a bank's outline is placed in that bank, and the strips outside the banks
keep their own names (left margin, bottom margin, channels).

The run
-------

The figures come from ``make worst-paths`` on 21 December 2026 at 00:27 UTC, at commit 22600a5, with
uncommitted changes only in files that it does not read. The release run (Release 1.0), from a clean
checkout, repeated every path and figure of the tables below. It read these layouts, copied first:

.. list-table::
   :header-rows: 1

   * - Input
     - Built
     - SHA-256, first 16 digits
   * - bank netlist, extraction and DEF
     - 21 December 2026, 00:24
     - 6cf27e6655014019, b4d559bedcd42cef, 6154df61a5e642bf
   * - bank timing views, slow and fast
     - 21 December 2026, 00:24
     - bdfddb80841be828, 09ad0a08d7e4015a
   * - top netlist, extraction and DEF
     - 21 December 2026, 00:25
     - 0cc27cf37b678fa2, 53072123d087ea82, 2bfee7d2ff87dcad

Both layouts were built a minute after commit 22600a5, and the flow's scripts in the working tree were those
of that commit when the copies were taken. The extractions are the flow's own, not sign-off's.

The register file has a typical view only. No path in the tables below passes through its arcs, but the
bank's and the assembly's clock arrivals include the load of its clock pins, so those figures are estimates
in that measure. The top's figures do not touch it.

Bank
----

.. list-table:: Setup, slow corner
   :header-rows: 1

   * - Start
     - End
     - Depth
     - Slack (ps)
     - Clock, launch / capture (ps)
     - Location
   * - ``u_pipeline.p1_line[23]``
     - ``u_drain_queue.write_pointer[5]/D``
     - 22
     - +61.2
     - 225.9 / 195.0
     - (22.8, 34.7) pipeline logic to (57.8, 60.6) queues
   * - ``u_pipeline.p1_line[23]``
     - ``u_pipeline.u_arbiter.credits[1]/D``
     - 23
     - +62.6
     - 225.9 / 184.8
     - (22.8, 34.7) pipeline logic to (61.7, 50.6) pipeline logic
   * - ``u_pipeline.p0_data[38]``
     - ``u_input_queue.issue_pointer[3]/D``
     - 20
     - +67.5
     - 227.6 / 187.1
     - (45.3, 19.3) pipeline logic to (80.8, 39.6) queues
   * - ``u_pipeline.p0_data[38]``
     - ``u_pipeline.u_p1_gate.u_cell/ENA``
     - 16
     - +67.5
     - 227.6 / 88.6
     - (45.3, 19.3) pipeline logic to (42.0, 41.2) pipeline logic
   * - ``u_input_queue.write_pointer[4]``
     - ``drn_oldest_stamp[1]/D``
     - 19
     - +69.3
     - 222.2 / 185.9
     - (83.9, 39.8) queues to (97.4, 56.8) pin edge

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - Start
     - End
     - Depth
     - Slack (ps)
     - Clock, launch / capture (ps)
     - Location
   * - ``u_drain_queue.g_entry[109].ticket[2]``
     - ``u_drain_queue.g_entry[78].ticket[6]/SI``
     - 0
     - +11.5
     - 108.4 / 128.9
     - (60.0, 87.6) queues to (63.3, 87.6) queues
   * - ``u_input_queue.g_entry[7].data[42]``
     - ``u_input_queue.g_entry[10].data[42]/SI``
     - 0
     - +11.8
     - 113.2 / 131.1
     - (83.3, 15.8) queues to (87.6, 15.0) queues
   * - ``u_pipeline.u_signatures.g_bucket[43].g_way[1].stored[4]``
     - ``u_pipeline.u_signatures.g_bucket[23].g_way[1].stored[1]/SI``
     - 0
     - +14.2
     - 108.9 / 129.5
     - (53.2, 24.7) pipeline logic to (52.7, 27.9) pipeline logic
   * - ``u_pipeline.u_victims.g_entry[15].lane_list[3]``
     - ``u_pipeline.u_victims.g_entry[20].lane_list[3]/SI``
     - 0
     - +14.4
     - 117.7 / 140.2
     - (17.7, 85.5) pipeline logic to (16.7, 85.2) pipeline logic
   * - port ``cfg_hold[4]``
     - ``hold_q[4]/D``
     - 3
     - +15.6
     - 111.2 / 130.0
     - (107.3, 43.0) pin edge to (106.4, 51.2) pin edge

Four of the bank's five setup paths are launched by P0 or P1 registers behind the pipeline's clock gates and
end on ungated registers or on the P1 gate's enable. The fifth is the oldest-line report, from the input
queue's write pointer. The logic is 16 to 23 cells deep, from the P0 and P1 registers to the queue pointers
and credits, with at most 12 ps in wires. The gated launch registers clock 31 to 41 ps after the ungated
captures (22 to 32 ps after the reconvergence credit), and the P1 gate's enable is checked at the gate's own
clock pin, 130 ps (after the credit) before the P0 register that drives it. We would next have the tree
builder count the gates' own delay when it balances their leaves against the ungated ones, which would give
most of those 22 to 32 ps back, before touching the logic. Hold is held by scan connections from one flop's
output straight to a neighbour's scan input and by the hold buffers on the input ports (two on
``cfg_hold[4]``), all at +11.5 ps or more.

Top
---

.. list-table:: Setup, slow corner
   :header-rows: 1

   * - Start
     - End
     - Depth
     - Slack (ps)
     - Clock, launch / capture (ps)
     - Location
   * - ``spine[1].u_drain_buffer.entries[2].value[94]``
     - ``u_l1_stage.oldest_stamp[5]/D``
     - 23
     - +34.4
     - 480.9 / 417.6
     - (123.1, 133.2) spine to (135.5, 120.3) spine
   * - ``u_intake.head_addr[290]``
     - ``u_admission.in_ready/D``
     - 19
     - +36.0
     - 488.9 / 418.2
     - (133.6, 2.3) intake at the bottom to (125.2, 55.8) intake at the bottom
   * - ``u_intake.head_addr[114]``
     - ``u_merge.t1_left[6]/D``
     - 15
     - +45.9
     - 490.1 / 418.3
     - (126.9, 1.5) intake at the bottom to (121.6, 52.5) intake at the bottom
   * - ``u_intake.head_addr[182]``
     - ``u_merge.t1_lane_pass[8]/D``
     - 15
     - +48.5
     - 489.3 / 419.3
     - (132.8, 15.5) intake at the bottom to (120.2, 47.7) intake at the bottom
   * - ``u_intake.head_addr[58]``
     - ``u_merge.t1_last[0]/D``
     - 17
     - +53.4
     - 488.0 / 418.2
     - (121.4, 19.8) intake at the bottom to (122.0, 54.4) intake at the bottom

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - Start
     - End
     - Depth
     - Slack (ps)
     - Clock, launch / capture (ps)
     - Location
   * - ``spine[2].u_spine.stamp_now[5]``
     - ``u_intake.head_addr[285]/SI``
     - 0
     - +11.6
     - 263.5 / 304.4
     - (145.3, 48.5) intake at the bottom to (142.3, 50.4) intake at the bottom
   * - port ``reg_addr[7]``
     - ``u_reg_front.request_address[7]/D``
     - 2
     - +11.7
     - 33.4 / 39.5
     - (0.1, 104.7) left margin to (0.8, 96.5) left margin
   * - port ``reg_wdata[1]``
     - ``u_reg_front.request_data[1]/D``
     - 2
     - +12.0
     - 33.4 / 39.4
     - (0.1, 104.9) left margin to (3.2, 96.3) left margin
   * - ``spine[0].u_drain_buffer.entries[2].value[89]``
     - ``spine[0].u_drain_buffer.entries[3].value[89]/SI``
     - 0
     - +12.4
     - 260.6 / 300.4
     - (131.1, 118.7) spine to (130.3, 118.4) spine
   * - port ``reg_write``
     - ``u_reg_front.request_write/D``
     - 2
     - +12.6
     - 33.4 / 38.6
     - (0.1, 103.9) left margin to (3.5, 98.7) left margin

The top's setup paths run from the drain buffers' entries into the L1 stage's oldest stamp (23 cells) and
from the intake's head registers into the admission logic behind ``in_ready`` and the merge's T1 registers
(15 to 19 cells), with at most 10 ps in wires. As in the bank, every launch register sits behind a clock gate
(the drain buffer entries' and the intake's data gate) and clocks 63 to 72 ps after the ungated captures, 28
to 31 ps after the reconvergence credit. The same change to the tree would be tried first, and a shallower
stamp compare only after it, since that would be an RTL change under the freeze. Hold is held by scan
connections at the intake and in the drain buffers and by the register port's inputs, which pass only an
input buffer and their register's load mux on the register clock's short tree, all at +11.6 ps or more.

Assembly
--------

.. list-table:: Setup, slow corner
   :header-rows: 1

   * - Start
     - End
     - Depth
     - Slack (ps)
     - Clock, launch / capture (ps)
     - Location
   * - ``spine[1].u_drain_buffer.entries[2].value[94]``
     - ``u_l1_stage.oldest_stamp[5]/D``
     - 23
     - +34.4
     - 480.9 / 417.6
     - (123.1, 133.2) spine to (135.5, 120.3) spine
   * - ``u_intake.head_addr[290]``
     - ``u_admission.in_ready/D``
     - 19
     - +36.0
     - 488.9 / 418.2
     - (133.6, 2.3) intake at the bottom to (125.2, 55.8) intake at the bottom
   * - ``u_intake.head_addr[114]``
     - ``u_merge.t1_left[6]/D``
     - 15
     - +45.9
     - 490.1 / 418.3
     - (126.9, 1.5) intake at the bottom to (121.6, 52.5) intake at the bottom
   * - ``u_intake.head_addr[182]``
     - ``u_merge.t1_lane_pass[8]/D``
     - 15
     - +48.5
     - 489.3 / 419.3
     - (132.8, 15.5) intake at the bottom to (120.2, 47.7) intake at the bottom
   * - ``u_intake.head_addr[58]``
     - ``u_merge.t1_last[0]/D``
     - 17
     - +53.4
     - 488.0 / 418.2
     - (121.4, 19.8) intake at the bottom to (122.0, 54.4) intake at the bottom

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - Start
     - End
     - Depth
     - Slack (ps)
     - Clock, launch / capture (ps)
     - Location
   * - ``u_bank3/u_drain_queue.g_entry[109].ticket[2]``
     - ``u_bank3/u_drain_queue.g_entry[78].ticket[6]/SI``
     - 0
     - +11.5
     - 254.3 / 295.1
     - (195.9, 199.9) bank 3, queues to (192.7, 199.9) bank 3, queues
   * - ``spine[2].u_spine.stamp_now[5]``
     - ``u_intake.head_addr[285]/SI``
     - 0
     - +11.6
     - 263.5 / 304.4
     - (145.3, 48.5) intake at the bottom to (142.3, 50.4) intake at the bottom
   * - port ``reg_addr[7]``
     - ``u_reg_front.request_address[7]/D``
     - 2
     - +11.7
     - 33.4 / 39.5
     - (0.1, 104.7) left margin to (0.8, 96.5) left margin
   * - ``u_bank3/u_input_queue.g_entry[7].data[42]``
     - ``u_bank3/u_input_queue.g_entry[10].data[42]/SI``
     - 0
     - +11.9
     - 259.2 / 297.3
     - (172.6, 128.1) bank 3, queues to (168.4, 127.3) bank 3, queues
   * - port ``reg_wdata[1]``
     - ``u_reg_front.request_data[1]/D``
     - 2
     - +12.0
     - 33.4 / 39.4
     - (0.1, 104.9) left margin to (3.2, 96.3) left margin

Each of the ten paths of the assembly is one of the levels' own, with the slack it has there to within
0.1 ps. The setup paths are the top's five, so the banks' own paths are above +53.4 ps in the assembly, and the
hold paths are scan connections inside ``u_bank3``, the top's scan connection at the intake and the register
port's inputs. Clock skew between the banks and the mean clock arrival over both levels, from which the port
delays count, do not reach the worst paths of this layout. The next step is therefore the same as for the
levels.

.. list-table:: Worst of each session
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, fast
   * - bank alone
     - +61.2 ps
     - +11.5 ps
   * - top alone, banks as timing views
     - +34.4 ps
     - +11.6 ps
   * - assembly
     - +34.4 ps
     - +11.5 ps

Release 1.2
-----------

``make worst-paths`` on release 1.2's layout (commit 03d798b's flow; the bank is unchanged, so its tables
above stand). The early group's registers are clocked by ``core_clk_early`` in these single-corner sessions,
which times every path as ``core_clk`` would.

Top alone, setup at the slow corner::

    rank  slack ps  depth  wire ps  launch ps  capture ps  CRPR ps  end point bus
    1        +47.4     24      6.3      507.8       437.6     42.5  u_l1_stage.oldest_stamp[*]/D
    2        +53.5     22      8.4      419.8       436.8     30.0  u_merge.t1_last[*]/D
    3        +54.2     18      8.2      507.7       351.6     51.4  u_l1_stage.u_next_gate.u_cell/ENA
    4        +54.7     21      9.3      418.5       436.1     30.0  u_admission.in_ready/D
    5        +55.7     19      7.8      422.3       396.1     30.0  u_merge.t1_lane_pass[*]/D

Top alone, hold at the fast corner::

    1         +9.4      1      1.0      270.5       262.7      0.0  u_intake.head_addr[*]/D
    2         +9.5      1      0.6      270.5       262.6      0.0  u_intake.head_warp[*]/D
    3         +9.8      1      0.6      270.5       262.6      0.0  u_intake.head_tag[*]/D
    4        +10.1      0      0.1      269.5       312.0    -31.3  spine[*].u_drain_buffer.entries[*].value[*]/SI
    5        +10.1      2      0.8       28.9        34.7      0.0  u_reg_front.request_address[*]/D

The worst setup path is release 1.0's, from a drain buffer's read pointer to the L1 stage's oldest stamp. Paths
two, four and five start at T0, whose launch is now about 88 ps earlier than their capture in the flow's
estimate, so T0's fan-out, which was the worst in release 1.1's flat timing, gains that much. The intake's hold
paths are met through the port buffer alone: the reference register's launch at 270.5 ps is later than T0's
capture at 262.7 ps. The assembly's worst paths are the top's own, with the same slack for setup and +10.1 ps
for hold on the drain buffers' scan path, which flat timing puts at +8.5 ps on ``u_intake.head_addr[77]`` with
the hand-off constraints (record Flat timing of the assembly).

Bad input
---------

``make worst-paths-bad`` runs the bank's setup session on a copy of its DEF cut off before the components, and
on constraints without a clock. Both failed with a non-zero exit, as they must::

    cut: FAIL worst paths, bank setup at slow: DEF build/worst_paths/bad/cut.def: 0 components read, header gives none (exit 1)
    no_clock: FAIL worst paths, bank setup at slow: no setup path found (exit 1)
    PASS worst paths on bad inputs: both failed as they must

A missing input stops the copy step before any session, for example with ``PATHS_TOP_SPEF`` pointing at no
file::

    FAIL worst paths: cannot read build/worst_paths/missing.spef

The copy step also refuses a level whose netlist, extraction and DEF are dated more than five minutes apart,
which happens when a copy is taken in the middle of a rebuild. On a set of dummy files with the top's
extraction dated earlier it stopped with::

    FAIL worst paths: the top's netlist, extraction and DEF come from different builds

Not checked
-----------

Only the functional mode was timed, with the flow's extractions. The paths through the banks' pins are not
among any level's worst five, and the port budgets are left to the flat timing check. The regions follow the
rules above and are not taken from the placement scripts. The top's netlist holds seven inverters whose
outputs drive nothing (``rebuffer168`` and six more, left by a repair step), which the parasitic check
passes as open outputs. They were not traced further.
