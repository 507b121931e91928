Compact top (release 2.0)
=========================

The compact top is the 1.1 sources built by the top's whole flow around four compact banks (build/compact/rob_top, settings flow/rob_top/compact.tcl), at eight threads.

Floorplan
---------

The floorplan session places the banks from the compact bank's LEF and takes the die from the snapped east bank::

    floorplan: die 234.924 x 244.380 um, spine 92.460 to 142.460, PLL at 106.080 4.992, keep-out 101.08 0.0 141.08 39.992

The east banks stand at x = 142.464 um, so the spine is 50.004 um and both edge channels 12.000 um. The first compact floorplans had the 1.1 height of 244.44 um, and the own check ``channels`` found their north and south channels at 12.012 um, as in 1.0 and 1.1, because the banks' y origins were rounded to the nearest grid point. From f9613bb the banks snap toward the middle channel (south 11.964, middle 11.976, north 12.000 um) and the die is 244.38 um high, with the west lanes' pins at their 1.1 places. The west and east pins keep their 1.1 positions, and the north and south pins keep their order and spacing 10.368 um further west with the spine (make pin-order-compact). The bump map and its drop at floorplan are in runs/top_compact_ir.rst.

The first top build read the 1.0 bank's views, because the calling make exports them and a sub-make's ``?=`` takes the exported value. Its die came out 255.66 um wide. The compact rules now name the bank's LEF, Liberty and GDS on the sub-make's command line.

Slew on the test_mode tree
--------------------------

With the compact bank's final views, the top's final stage stopped on its own report of the static test inputs' trees with their case analysis lifted::

    Error: final.tcl, 45 5 slew or load violations with the test inputs free, see build/compact/rob_top/reports/6_final_test_limits.rpt
    test_mode_tree1916/A                  320.00  334.02  -14.02 (VIOLATED)

Sign-off, run on a mix of that DEF and the earlier GDS before the failure was seen, reported the same five pins at up to 0.340 ns at FF, and that run was stopped. The spine is 10.4 um narrower, so the tree's upper nets reach further across the banks' channels for the same number of loads. At a fanout of 12 in place of 16 the tree keeps two levels, its report is empty, and the final stage passes.

.. list-table::
   :header-rows: 1

   * - test tree fanout
     - pins over 0.32 ns, test inputs free
     - setup slack (flow's timer)
     - hold slack (flow's timer)
   * - 16
     - 5 (worst 0.334 ns at SS)
     - +86.2 ps
     - +14.1 ps
   * - 12
     - 0
     - +75.1 ps
     - +13.5 ps

Sign-off
--------

``signoff run signoff/rob_top_compact.toml --record`` gave SIGNOFF PASS (30 checks passed, ``levels`` on the compact bank's run and ``rebuilt`` on the compact pin tables among them) on the layout of ed1389d's flow, and again on that of f9613bb with the channels mended. The table gives the second run, with the first in brackets where it differs.

.. list-table::
   :header-rows: 1

   * - figure
     - compact top
     - 1.1 top
   * - die
     - 234.924 x 244.38 um, 57,410.7 um2, aspect ratio 1.04
     - 255.656 x 244.44 um, 62,492.6 um2, aspect ratio 1.05
   * - setup slack
     - +95.5 ps (+104.6)
     - +67.4 ps
   * - hold slack
     - +13.5 ps (+12.8)
     - +13.5 ps
   * - clock skew
     - 15.4 ps (16.4)
     - 
   * - static IR drop
     - 1.02% (7.15 mV)
     - 1.09%
   * - power
     - 127.5 mW
     - 127.5 mW
   * - cells placed, all levels
     - 11,189 (11,534), 89,838
     - 
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%

The drop at floorplan (1.10% on VDD, OpenROAD's solver) and at sign-off (1.02%) agree within 8%. With the compact bank's 0.29% the summed drop is 1.31% against 2%. The top mutant that survives is the core reset synchronizer's test bypass, as in 1.0 and 1.1.
