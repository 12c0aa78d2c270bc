Register file paths at the slow and fast corners
================================================

Each bank holds three ``fakeregfile_64x64`` register files (SRAMs A, B and C), and the kit gives them a
typical view only. Sign-off times their arcs from that view at every corner, with a 10% derate in place of
the 5% that the kit's own cells get. The kit's cells are about 1.4 to 1.5 times slower at SS than at TT, so
we timed every path that starts or ends at a register file pin again with the macro scaled by the kit's own
corner ratios. Sign-off stays configured as it is. Every figure in this record rests on the typical-only
view of the register file, scaled, so all of them are estimates.

The run
-------

``make register-file-corners`` runs ``scripts/register_file_corners.tcl`` in one OpenSTA session per corner.
It was first run on 2026-12-20 at commit 55321fe, on the bank layout built that day at 23:27 UTC with the scan
chains re-ordered by clock group as in commit 030a2bc (721 hold buffers). The script read a copy of that
layout's final netlist (sha256 ``368af47f...``) and the flow's own SPEF (``e186a08a...``) with the
functional constraints of the bank, in about 70 seconds per corner. The netlist, the SPEF and the constraints
can be changed with ``REGISTER_FILE_NETLIST``, ``REGISTER_FILE_SPEF`` and ``REGISTER_FILE_SDC``.

Corner ratios
-------------

The script reads the kit's RVT Liberty tables itself and takes each arc at the middle point of its 7x7 table
(input slew 40 ps, load 5.76 fF for the flop and 11.52 fF for the buffer, both slews 40 ps for the checks).
A delay is the mean of rise and fall, a check the larger of the two.

.. list-table::
   :header-rows: 1

   * - Arc
     - TT
     - SS
     - FF
     - SS/TT
     - FF/TT
   * - ``DFFHQNx1`` clock to output
     - 82.71 ps
     - 122.04 ps
     - 59.04 ps
     - 1.476
     - 0.714
   * - ``BUFx2`` delay
     - 48.55 ps
     - 68.57 ps
     - 35.65 ps
     - 1.412
     - 0.734
   * - ``DFFHQNx1`` setup
     - 10.86 ps
     - 17.07 ps
     - 6.68 ps
     - 1.572
     - 0.615
   * - ``DFFHQNx1`` hold
     - 15.62 ps
     - 22.19 ps
     - 12.61 ps
     - 1.420
     - 0.807

At each corner the register file's late delays take the larger delay ratio times 1.05, its early delays the
smaller one times 0.95, so that it carries the same on-chip variation as the kit's cells. Its setup checks
take the setup ratio and its hold checks the hold ratio. These replace sign-off's derates on the lib cell
only.

.. list-table::
   :header-rows: 1

   * - Derate on ``fakeregfile_64x64``
     - Sign-off, every corner
     - Measured, slow
     - Measured, fast
   * - delay, late
     - 1.10
     - 1.549
     - 0.771
   * - delay, early
     - 0.90
     - 1.342
     - 0.678
   * - setup check
     - 1.00
     - 1.572
     - 0.615
   * - hold check
     - 1.00
     - 1.420
     - 0.807

The typical view gives 218 ps from clock to ``rdata_out`` at any load and 50 ps of setup and hold on every
input, so the macro was timed at the slow corner with 337.8 ps and 78.6 ps of setup, and at the fast corner
with 147.8 ps (early) and 40.4 ps of hold.

Results
-------

Each session times every endpoint reached from the read data, and every register file input from flops and
from input ports, with the constraints as read (sign-off's 10%) and then with the measured derates. Worst
slack per class, with the number of failing endpoints where there are any:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Setup, slow, 10%
     - Setup, slow, measured
     - Hold, fast, 10%
     - Hold, fast, measured
   * - read data to flops
     - 286
     - +74.4 ps
     - -23.5 ps (6 failing)
     - +197.7 ps
     - +149.3 ps
   * - read data to write enable
     - 3
     - +206.7 ps
     - +80.1 ps
     - +241.8 ps
     - +203.1 ps
   * - read data to write mask
     - 64
     - +183.1 ps
     - +56.5 ps
     - +269.3 ps
     - +230.6 ps
   * - flops to read address
     - 18
     - +84.7 ps
     - +56.1 ps
     - +43.3 ps
     - +53.0 ps
   * - flops to read enable
     - 3
     - +82.0 ps
     - +53.4 ps
     - +43.7 ps
     - +53.4 ps
   * - flops to write address
     - 18
     - +535.8 ps
     - +507.2 ps
     - +40.4 ps
     - +50.1 ps
   * - flops to write data
     - 166
     - +317.4 ps
     - +288.8 ps
     - +23.5 ps
     - +33.2 ps
   * - flops to write enable
     - 3
     - +179.9 ps
     - +151.3 ps
     - +46.3 ps
     - +56.0 ps
   * - flops to write mask
     - 166
     - +84.5 ps
     - +55.9 ps
     - +43.9 ps
     - +53.6 ps

Hold at the slow corner and setup at the fast corner keep at least +102.9 ps and +463.1 ps with the
measured derates. No input port reaches a register file, and the read data reaches no output port, clock
gate, read address, read enable, write address or write data pin. The 52 inputs without a path (write data
and write mask bits 63 to 51 of SRAMs A and B) are driven by tie cells, which the script checks. The
minimum period of the clock pins, 157 ps scaled by 1.549, is 243 ps against the 1,000 ps period. Hold at
the fast corner improves with the measured derates on the inputs, because the FF hold ratio is below 1,
while sign-off holds the typical 50 ps.

The worst path of each class, with the number of cells between start and end:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Hold, fast
   * - read data to flops
     - ``u_sram_a`` ``rdata_out[13]`` to ``live[3]``, 12
     - ``u_sram_b`` ``rdata_out[23]`` to ``drain_line[23]``, 1
   * - read data to write enable
     - ``u_sram_a`` ``rdata_out[13]`` to ``u_sram_a`` ``wen_in``, 8
     - ``u_sram_b`` ``rdata_out[2]`` to ``u_sram_b`` ``wen_in``, 5
   * - read data to write mask
     - ``u_sram_a`` ``rdata_out[13]`` to ``u_sram_c`` ``wmask_in[16]``, 8
     - ``u_sram_b`` ``rdata_out[2]`` to ``u_sram_c`` ``wmask_in[32]``, 6
   * - flops to read address
     - ``p0_data[33]`` to ``u_sram_c`` ``raddr_in[0]``, 18
     - ``u_drain_queue.head_location[3]`` to ``u_sram_b`` ``raddr_in[2]``, 3
   * - flops to read enable
     - ``p0_data[33]`` to ``u_sram_b`` ``ren_in``, 17
     - ``u_arbiter.wait_count[2]`` to ``u_sram_c`` ``ren_in``, 5
   * - flops to write address
     - ``p1_bucket[1]`` to ``u_sram_c`` ``waddr_in[1]``, 3
     - ``p1_bucket[0]`` to ``u_sram_a`` ``waddr_in[0]``, 3
   * - flops to write data
     - ``p1_beat[0]`` to ``u_sram_c`` ``wdata_in[31]``, 5
     - ``p1_line[21]`` to ``u_sram_a`` ``wdata_in[21]``, 3
   * - flops to write enable
     - ``p1_line[6]`` to ``u_sram_a`` ``wen_in``, 12
     - ``p1_bucket[0]`` to ``u_sram_a`` ``wen_in``, 4
   * - flops to write mask
     - ``p1_bucket[3]`` to ``u_sram_a`` ``wmask_in[33]``, 14
     - ``p1_sector[0]`` to ``u_sram_b`` ``wmask_in[33]``, 3

Names are under ``u_pipeline`` unless they say otherwise, and ``u_sram_a`` stands for
``u_pipeline.u_sram_a.u_macro``.

The failing class
-----------------

Only the read data to flops fails, at the slow corner, on six endpoints, all from bit 13 of SRAM A::

    u_pipeline.live[3]$_DFFE_PP_/D                -23.45 (VIOLATED)
    u_pipeline.live[6]$_DFFE_PP_/D                 -8.26 (VIOLATED)
    u_input_queue.commit_pointer[5]$_DFF_P_/D      -7.95 (VIOLATED)
    u_pipeline.live[7]$_DFFE_PP_/D                 -4.57 (VIOLATED)
    u_pipeline.live[1]$_DFFE_PP_/D                 -4.06 (VIOLATED)
    u_input_queue.commit_pointer[4]$_DFF_P_/D      -1.67 (VIOLATED)

These are P1's tag compare of way 0 and what follows from a hit: an ``XOR2x1``, ``AND4x1``, ``AND5x1``,
``AND4x1`` and ``AND2x4`` make the hit, and seven more cells compute the next ``live`` bits or the input
queue's commit pointer. The loss against sign-off is all in the macro's arc, 337.7 ps instead of 239.8 ps.
The macro's clock also arrives 58 ps after that of ``live[3]`` (244.5 against 186.5 ps, late and early
derates included), partly because the SRAM's own ``BUFx12f`` takes 57 ps to drive its two 25 fF clock pins,
where the flop's leaf buffer takes 31 ps. Of the 586 ps from ``rdata_out[13]`` to ``live[3]/D``, the wires
take 17 ps. The compare cells sit near SRAM A's pins (x of 15 to 24 um, with its east edge at 8.4 um), and
the ``live`` flops and their last four cells at the bank's east edge (x of about 105 um). The longest net,
from x of 53 um to 105 um, costs 6.7 ps. Moving cells would therefore gain little.

We tried three changes in the timer on the same layout and extraction, without placing anything again:

.. list-table::
   :header-rows: 1

   * - Change
     - Read data to flops, setup at slow
     - Flops to register file inputs, setup at slow
   * - none
     - -23.5 ps, 6 failing
     - +53.4 ps
   * - the four x1 cells of the compare to x2
     - -26.9 ps, 6 failing
     - +53.1 ps
   * - the SRAM clock buffers from ``BUFx12f`` LVT to ``BUFx16f`` SLVT
     - -14.2 ps, 1 failing
     - +45.0 ps
   * - the 26 RVT cells among the 31 on the six paths swapped to LVT
     - +44.6 ps, none failing
     - +53.4 ps

Larger compare cells load the macro's outputs more and lose. An earlier SRAM clock helps the read data only
as much as it takes from the flops that feed the register files, whose margin is +53.4 ps. The swap to LVT
closes the class with room to spare and leaves the margin of the flops that feed the register files as it
was.

The fix in the layout
---------------------

The bank's timing repair, after the tree and at global route, now times the register file with the
measured slow derates, 1.549 on its late delays and 1.572 on its setup checks (``register_file_derates`` in
the bank's layout settings), so that repair makes the swap itself. Sign-off's constraints stay as they are.
The derates are late only, so hold repair is unchanged. The bank was laid out again with it, and the same
script was run on the final layout of the bank's tenth sign-off run on 2026-12-21 (``make
register-file-corners``):

.. list-table::
   :header-rows: 1

   * - Class, worst slack with the measured derates
     - Before the fix
     - After the fix
   * - read data to flops, setup at slow
     - -23.5 ps (6 failing)
     - +74.4 ps
   * - read data to write enable, setup at slow
     - +80.1 ps
     - +128.1 ps
   * - read data to write mask, setup at slow
     - +56.5 ps
     - +109.3 ps
   * - flops to read address, setup at slow
     - +56.1 ps
     - +59.9 ps
   * - flops to read enable, setup at slow
     - +53.4 ps
     - +68.9 ps
   * - flops to write mask, setup at slow
     - +55.9 ps
     - +69.3 ps
   * - flops to write data, hold at fast
     - +33.2 ps
     - +33.5 ps
   * - flops to write address, hold at fast
     - +50.1 ps
     - +40.7 ps

Every class now meets timing at both corners with the measured derates, and with sign-off's 10% the read
data to flops keep +172.4 ps. The bank's cell area at sign-off went from 5,372.2 um2 (eighth run) to
5,381.0 um2 (ninth run, the fix alone).

The register file's slow view must then stay within what the bank was closed for. With this layout, the
bank meets setup at SS, 0.63 V, 100 C if the register file's slow view gives at most 392 ps from clock to
``rdata_out`` at loads up to 14 fF (1.80 times the typical 218 ps, against 1.48 for the kit's flops) and
at most 138 ps of setup on every input, and it meets hold at FF with at most 73 ps of hold on every input.
The clock-to-output bound is the timed 337.7 ps plus the slack, less the 5% variation; the setup and hold
bounds are the timed checks (78.6 and 40.4 ps) plus the slack. They are estimates from the typical-only
view. The integration notes give them as the bank's requirement on the register file.

Bad input
---------

``make register-file-corners-bad`` runs the slow corner without the SPEF, and the script failed as it must::

    FAIL cannot read SPEF .../bad/missing.spef
    PASS register file check on a bad input: it failed as it must

By hand, a platform folder without the kit's Liberty files stopped it with ``FAIL cannot read
.../asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``, and a netlist without the bank's module with ``FAIL exit 1
without a verdict``, which the make rule adds when the timer stops on an error.

Not checked
-----------

The ratios come from one flop and one buffer at one table point. A register file's own corner behaviour can
differ from the logic cells', so the derates stand in for a characterised view, not for a measurement of
it. The output slew of ``rdata_out``, which the typical view gives from the load alone, was not scaled. Only
the functional mode was timed, on the flow's extraction rather than sign-off's, and only inside the bank,
not flat with the top. The three changes above were made in the timer alone. Their placement was not
legalised, the parasitics are those of the routed layout, and hold after the LVT swap was not timed. The
proposed derate in the layout steps has not been tried in a layout run.
