First synthesis and the victim buffer size
==========================================

The first full synthesis of the bank (RVT and LVT cells at the SS corner, the register files' Liberty, a
1000 ps clock) was run at three sizes of the victim buffer to set ``VICTIM_ENTRIES``, which the plan sets
once so that the bank comes nearest 24,000 cells. Cells are counted before the scan swap, which replaces
flops one for one.

.. list-table::
   :header-rows: 1

   * - ``VICTIM_ENTRIES``
     - Cells
     - Flops
     - Area
   * - 8
     - 17,415
     - 7,955
     - 3,852 um2
   * - 16
     - 19,600
     - 8,789
     - 4,226 um2
   * - 24
     - 22,148
     - 9,623
     - 4,620 um2

The largest legal size comes nearest, so ``VICTIM_ENTRIES`` is 24, the RTL's default. The project's
synthesis script (``make synth-bank``) then gave 21,074 cells for the bank (21,065 without buffers and ties,
9,623 flops, 340 clock gates, 4,879 um2) and 14,233 for the top with the banks as black boxes (4,971 flops,
2,444 um2). The SLVT share is 0% at both levels (``make cells``), since RVT and LVT met the clock on the
synthesis estimate (+8 ps at the bank, +2 ps at the top), and adding SLVT gave 2.3% SLVT and no gain. The
estimates rest on the register files' typical-only timing view.

Later RTL changes moved the counts a little. The current figures are those of ``make cells``.
