Bank layout to GDS
==================

The bank was taken from synthesis to GDS and its views on the committed flow (``make final-bank``) at the 1,642-site outline. A clean build takes under three minutes at six threads. The figures below are from the layout of commit 92dbbc9; the final layout of the RTL at commit a2f28ef and its sign-off are in signoff.rst.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold
     - other
   * - synthesis
     - -43.7 ps (estimate)
     -
     -
     - 20,122 cells, 5,324 registers
   * - placement
     - +57.5 ps (ideal clocks)
     - 0
     -
     - trial global route: 115% in the tightest spot, 1.2% of the die over 100%
   * - clock tree
     - +30.8 ps
     - 0
     - +15.0 ps
     - 913 hold buffers
   * - route
     - +19.6 ps
     - 0
     - +15.0 ps
     - overflow 0 after 3 rounds, 0 router violations
   * - final, extracted
     - +22.6 ps
     - 0
     - +10.3 ps
     -

Router violations at the SRAM pins
----------------------------------

The first detailed route left 254 violations, nearly all at the pin edges of the SRAM columns, whose M4 pins sat where M3 and M5 tracks crossed them. Each SRAM column is now moved by less than 0.144 um so that no such track crosses its pin edge, and the path SRAMs stand at least 0.1 um off the window SRAMs behind them. The violations went from 254 to 18, then to 0.

SRAM clocks and hold
--------------------

The ICGx1 clock gates of the SRAM wrapper could not drive the 25 fF SRAM clock pins, which came about 200 ps late, and hold repair added 4,067 buffers. After the tree, each SRAM's two clock gates get a clock buffer of their own, tapped at the deepest level where the SRAM clock still leads the registers by 30 ps. On the same outline that cut hold buffers from 1,750 to 1,137. Window SRAMs 1 and 3 still clock later than the 30 ps target even from the root, so their inputs keep some hold buffers.

Worst paths
-----------

The worst setup path at sign-off runs from ``u_pending.row_pending_late`` to ``candidate_row`` (+37.8 ps), a chain of about 14 AND gates in the 128-row search for the next pending row. The ready path (``ack_ready`` to the merge buffer's ``count``) follows at +40 ps. Neither needs an RTL change to close; a tree-shaped search would add margin.
