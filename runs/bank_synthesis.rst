Bank first synthesis, window depth and outline
==============================================

The bank was synthesized at SS with LVT, RVT and SLVT cells, scan flops swapped in later, and the SRAM's Liberty last (``make synth-bank``). The first synthesis of the full RTL gave 18,721 cells with 4,746 flops. After the report operations and the one-hot segment decode were added, the RTL of commit 0f5c261 gave the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 20,122 (planned 22,000)
   * - registers
     - 5,324
   * - area reported
     - 5,029.4 um2, of which 1,926.3 um2 are the seven SRAMs by their Liberty area
   * - standard cell area
     - 3,103.1 um2
   * - estimate of the worst slack
     - -43.7 ps on ideal clocks (``u_pending.after_last`` to ``candidate_row``)

Window depth
------------

The window depth stays at 256. At 256 the bank comes to 20,122 cells against the 22,000 planned, and 256 is also the depth that four 128 x 64 window SRAMs hold, which the requirements fix. A depth of 512 would need eight window SRAMs, and 128 would leave two of the four unused. Neither was synthesized. The X loop met its budget alone at 800 ps in synthesis (logic and estimated wire about 660 ps), so the loop gives no reason to drop to 128.

Scan chains
-----------

5,324 flops need 14 chains of at most 400. The bank was given 16 chains (``scan_in[15:0]``), which leaves room for about 1,100 more flops before RTL freeze. The layout stitches 12 chains of 333 flops and 4 of 332.

Outline
-------

The core is sized at 56% starting utilization, cells and SRAMs over the core, and its height follows three stacked SRAMs (378 rows, 102.06 um).

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - cells
     - 3,103.1 um2
   * - SRAMs by their LEF
     - 7 x 8.36 x 33.6 = 1,966.3 um2
   * - core area at 56%
     - (3,103.1 + 1,966.3) / 0.56 = 9,052 um2
   * - core width
     - 9,052 / 102.06 = 88.70 um, taken as 1,642 sites (88.668 um, 56.0%)
   * - die
     - 90.828 x 104.220 um with 1.08 um margins

A first derivation took the reported 5,029.4 um2 as the cell area and so counted the SRAMs twice, giving a 124.6 um wide bank and a top of aspect ratio 1.37. It was caught before the top floorplan used it, and the settings now take the standard-cell area alone.
