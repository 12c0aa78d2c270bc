Reset and scan shift checks
===========================

Two short simulations of our own stand beside sign-off. The reset check (``make check-reset``) shows that no
control output is unknown once the resets have done their work. The scan check (``make check-scan``) shifts a
pattern through every scan chain of the placed netlists. Both run in the simulator in four states, so every
flop and every SRAM word starts unknown, with the cells' timing off. Each prints a PASS or FAIL line for every
run and a summary, and fails on a missing file, a non-zero exit or a log without the testbench's own PASS
line. ``make check-reset-bad`` and ``make check-scan-bad`` show each check failing on a bad input. The figures
below come from one run of each target on the netlists in ``build/`` at the time.

Cell models
-----------

The kit's Verilog models cover the RVT cells at TT only. The LVT and SLVT cells have the same functions, so the
checks make copies of the models under those names in ``build/checks/cells/``. With timing off the kit's own
clock gate model (``ICGx1``) runs in the simulator unchanged, so the project needs no model of its own for it.
The RTL runs take it from the kit's sequential library, and the register files come from the project's model.

Reset check
-----------

The top testbench runs ``core_clk`` at 1.0 GHz and ``reg_clk`` at 100 MHz at an odd phase. Both resets are
asserted at the start, ``core_rst_n`` for 10 core edges and ``reg_rst_n`` for 4 register edges, and each is
released between edges of its clock. All inputs stay idle: ``in_valid``, ``reg_req`` and ``scan_en`` are
low, every data field is zero, and ``l1_ready`` is low, so that no handshake clears an unknown
``l1_valid``. The run then goes on for 2,000 core cycles after the later release.

From the fourth edge of its clock after its reset is asserted, every control output must be 0 or 1 at every
falling edge of that clock, through the reset and the idle cycles after it. These are ``in_ready``,
``l1_valid`` and ``reg_ack`` at the top and, read through the hierarchy, ``ins_credit``, ``drn_valid``,
``drn_oldest_valid`` and ``sts_*`` of each bank. The testbench also holds the rules of the interface's
"Clocks and resets" section: ``in_ready`` and ``l1_valid`` low during the core reset, ``reg_ack`` low during
the register reset, and ``in_ready`` high from the sixth core edge after the release. A testbench for the
bank alone holds ``core_reset`` high for 10 edges, keeps ``stamp_now`` counting as the top's counter does
when idle and ``cfg_hold`` at 0x40, and checks the bank's control outputs in the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Samples checked (core, register)
     - Result
     - Time
   * - ``rtl_top``
     - RTL of the top and banks
     - 2,036, 200
     - PASS
     - 0.7 s
   * - ``rtl_bank``
     - RTL of the bank
     - 2,006
     - PASS
     - 0.4 s
   * - ``synth_bank``
     - synthesized bank netlist
     - 2,006
     - PASS
     - 0.9 s
   * - ``synth_top``
     - synthesized top netlist with four synthesized bank netlists
     - 2,036, 200
     - PASS
     - 1.5 s

The whole target took 3.9 s. In a trial run with checks from the first edge the bank netlist's control
outputs were unknown after the first edge and known after the second, as the bank's own reset register
predicts.

Reset check on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-reset-bad`` copies ``rtl/`` into ``build/checks/reset_bad/`` and applies
``tests/cases/reset_check_no_l1_valid_reset.patch``, which deletes the reset of ``l1_valid`` in the L1
stage. The top testbench on that copy fails, as it must. Its first errors and its summary read::

   4.0 ns: in_ready 0, l1_valid x
   1037.0 ns: 1027 core edges after the release, in_ready x
   FAIL reset check: 2036 unknown control samples, 1009 reset rule misses

``l1_valid`` stays unknown from the first sample on. Because the L1 stage's flag for the oldest live line
then stays unknown too, ``in_ready`` turns unknown 1,027 core edges after the release, once the stamp
counter is 1,024 steps past the reported oldest stamp and the admission's age limit applies. A reset
check shorter than that would have missed the second effect.

Scan check
----------

``scripts/scan_chains.tcl`` traces each chain in the netlist itself. It starts at ``scan_in[k]``, follows
buffers and inverters to the next ``SI`` pin, goes on from that flop's ``QN``, and at the top passes each bank
instance by the bank's own chain *k*, until it reaches ``scan_out[k]``. A chain that is cut, forks, enters a
bank at another index or ends on another port is a fault, and so is a scan flop left on no chain or found on
two. The trace gives each chain's length and whether its output is inverted, counting one inversion for
each ``SDFHx1`` (its output is ``QN``) and one for each inverter.

The testbench holds ``scan_en`` high from the start with both clocks at 100 MHz, starting low, and the
resets released. For each chain it shifts a random pattern of the traced length plus 256 bits. Before the
first bit can arrive ``scan_out`` must still show the unknown start state, so no shorter path exists, and
then the 256 bits must come out at exactly the traced length with the traced inversion. Chains 0 to 7 shift on
``core_clk`` and chain 8 on ``reg_clk``. The simulation is four-state.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Chains (flops)
     - Result
     - Simulation time
   * - ``bank_place``
     - placed bank
     - 0: 1,202, 1 to 7: 1,203, in all 9,623
     - PASS
     - 1.3 s
   * - ``bank_final``
     - routed bank, with its clock tree
     - as placed
     - PASS
     - 1.1 s
   * - ``top_place``
     - placed top with four placed banks
     - 0 and 4: 613 + 4 x 1,202 or 1,203, others 614 + 4 x 1,203, chain 8: 51
     - PASS
     - 3.1 s

The outputs of bank chains 1 to 7 and of top chains 0, 4 and 8 are inverted. The whole target took 34 s, most
of it in the trace, which reads each netlist in about 7 s. The routed bank passed as well, with its clock tree
in the netlist (five or six cells from ``core_clk`` to each flop), although the simulation has no delays.

Since the credit and status registers and the scan tail (the top's sign-off record, sixth run), each top chain
runs through the top's own flops, the four banks and then one top flop before ``scan_out``. The check also
runs on the routed top with the routed banks when both exist. On the layouts of the top's seventh sign-off
run:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Chains (flops)
     - Result
     - Simulation time
   * - ``top_place``
     - placed top with four placed banks
     - 0: 624 + 4 x 1,202, 1 to 7: 625 + 4 x 1,203, chain 8: 51
     - PASS
     - 4.2 s
   * - ``top_final``
     - routed top with four routed banks
     - as placed
     - PASS
     - 2.7 s

The trace's log counts the tail flop among the top's own and names the banks after them, so it reads as if
all the top's flops came first; the order is in the trace's chain list.

Scan check on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-scan-bad`` makes two copies of the placed bank with ``scripts/scan_break.tcl`` and runs the
check on each. Both fail, as they must. In the first the scan input of the 601st flop of chain 3 is tied
low, which the trace finds (the simulation then fails chain 3 for want of a length)::

   FAIL scan trace: chain 3: after 600 flops, net _00320_ reaches 0 scan inputs or outputs ()
   FAIL scan trace: hailstone_bank: 603 of 9623 scan flops on no traced chain

In the second the test enable of the first ``ICGx1`` in the netlist (``g_slot[0].u_gate.u_cell``) is tied
low. The trace passes, since the chain's wiring is whole, but the gated flops get an unknown clock in
shift, and four chains fail in the simulation::

   chain 0: after edge 1201 scan_out x, expected 0 (bit 0)
   FAIL scan shift: 4 of 8 chains of hailstone_bank

The target took 23 s.

Not checked
-----------

- The reset check runs with idle inputs and one seed. A reset in mid-traffic and each reset alone are the
  testbench's ``core_reset`` and ``reg_reset`` runs.
- The reset check runs on the synthesized netlists, not on the placed or routed ones.
- The RTL runs take the RTL's default of 24 victim entries and do not follow ``VICTIM_ENTRIES`` in the
  Makefile.
- The scan check covers shift only. Capture, the ``scan_en`` buffer tree's timing and shift timing are not
  simulated.
- The checks read the netlists in ``build/`` as they are and do not rebuild them.
