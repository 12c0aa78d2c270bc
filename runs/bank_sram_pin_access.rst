First route of the bank: SRAM pins off the tracks
=================================================

This run took the placed bank of the first placement (8,789 scan flops) through the clock tree and global
routing (``flow/bank_cts.tcl`` and ``flow/bank_route.tcl`` on a scratch copy). Timing at global route was met
at both corners, with no overflow, but detailed routing stopped before its first iteration::

    [ERROR DRT-0073] No access point for u_pipeline.u_sram_b.u_macro/rdata_out[0] (fakeregfile_64x64).
    598 pins have none ... 598 pins of blocks lie on no track of their layer

Diagnosis
---------

The register file's pins are M4 bars whose centres sit 0.108 um above its origin plus a multiple of
0.048 um. The M4 tracks run at 0.012 um plus a multiple of 0.048 um, so an origin on a multiple of 0.048 um
puts every pin on a track. The floorplan stacked the three SRAMs on row pairs (origins at 2.70, 32.94 and
63.18 um), which are 12 nm off that pitch, so no pin of any SRAM lay on a track.

Fix
---

The floorplan now places the SRAM origins on the pitch of the tracks of their pin layer (``sram_pin_layer``
in the floorplan settings), which moves each SRAM by at most 48 nm. Rows are still cut around the SRAMs and
their halos, and the bank outline is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM origins (um)
     - Setup / hold at global route
     - Detailed routing
   * - before
     - 2.70, 32.94, 63.18
     - +39.1 ps / +10.0 ps, no overflow
     - stopped, 598 pins without access
   * - after, same placement flow on the netlist of the time (9,623 flops)
     - 2.688, 32.928, 63.168
     - +31.7 ps / +10.8 ps, no overflow
     - 0 violations after 5 iterations

Slack at global route is at the slow corner for setup and the fast corner for hold, with 5% derates and the
constraints' uncertainties, on estimated wires. The SRAM arcs rest on its typical-only view, so figures on
paths through it are estimates.
