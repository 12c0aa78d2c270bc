Integration notes
=================

Hailstone-CT is delivered as one hard macro, ``hailstone_ct``, that holds its four bank instances. This page
says what the shader core's integration needs to know to place, connect, clock and power it. The ports and
registers themselves are in the interface document.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS of the top with its four banks
     - ``make views``
     - Register files as black boxes (the kit's ``fakeregfile_64x64`` has no layout).
   * - LEF abstract of the top
     - ``make views``
     - Pins by edge as below, supplies on M9.
   * - Liberty of the top, slow, typical and fast
     - ``make views``
     - Each written with only its own corner loaded.
   * - Netlists of the top and of the bank
     - ``make views``
     - After the last ECO.
   * - SPEF of the top and of the bank, per corner
     - ``make views``
     - The bank's is read once per instance (``-path u_bankN``) for flat timing.
   * - Constraints, ``func`` and ``shift``
     - committed in ``constraints/``
     - In ps and fF.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - bottom, under the spine (M5 and M7)
     - ``in_*``, ``in_ready``
   * - top, over the spine
     - ``l1_*``, ``l1_ready``
   * - left, at the mouth of the left channel
     - ``reg_*``, ``scan_*``
   * - left, lower corner
     - ``core_clk``, ``core_rst_n``

Clocks and port timing
----------------------

``core_clk`` must arrive at the lower-left corner, where the core's trunk ends. Port delays count from the
mean arrival of ``core_clk`` at the table's own registers, not from the pin. The address unit's registers that
drive ``in_*`` and take ``in_ready``, and the L1's registers on ``l1_*``, must therefore be clocked at that mean
arrival, which the core's clock tree balances. The budgets are 400 ps of input delay on intake, 450 ps on
``l1_ready``, 500 ps of output delay on ``in_ready`` and the L1 requests, and 5 ns each way on the register
port. ``reg_clk`` is asynchronous to ``core_clk`` and runs at up to 100 MHz.

Resets
------

``core_rst_n`` and ``reg_rst_n`` may be asserted at any time, independently, and must be held low for at
least three rising edges of their own clock with the clock running. ``reg_rst_n`` is also synchronized into
``core_clk`` for the core side of the register handshake, so ``core_clk`` must run while ``reg_rst_n`` is
released.

Address unit rules
------------------

A beat must be held stable while ``in_valid`` is high and ``in_ready`` low. A pair of warp ID and instruction
tag must not be reused until every lane accepted with it has appeared in an L1 request.

Scan
----

There are nine chains. Chains 0 to 7 are clocked by ``core_clk`` and run through the top's own segment,
then through the four banks' chain of the same number, and end on one more top flop. Chain 8 holds the ``reg_clk`` flops alone. Scan flops
are ``SDFHx1``, which have only an inverted output, so a chain inverts at every flop. Shift runs at up to
100 MHz with ``scan_en`` high. The reset synchronizers are not on any chain.

Power
-----

The table has one supply pair. M8 and M9 carry power only and take the core's bumps at a 40 um pitch for each
supply. Static IR drop is held to 3% per rail from the bumps to any cell, 1% of it above the banks.
