Compact bank (release 2.0)
==========================

The compact bank is the 1.1 sources built by the bank's whole flow in an outline of 1,450 sites (build/compact/rob_bank, settings flow/rob_bank/compact.tcl). The runs below were made on the commits named in each section, at eight threads.

First synthesis
---------------

The first synthesis of the 1.1 sources gave 20,705 cells with 5,452 registers and 5,113.3 um2, of which the seven SRAMs take 1,966.3 um2, so the cells take 3,147.0 um2. With the core of 1,450 sites by 378 rows (78.30 x 102.06 um, 7,991.3 um2) the start is 64.0%, within 1% of the derivative's 64.5%. The floorplan session reports it::

    floorplan: die 80.460 x 104.220 um, core 7991.3 um2, SRAMs 1966.3 um2, first synthesis 3147.0 um2, utilization 64.0%

Floorplan, judged at global route
---------------------------------

Two arrangements were placed side by side at four threads each, and each placement's trial global route was read. Both keep the SRAMs of 1.1. The first keeps the 30 um window datapath and takes the whole cut from the port-side column. The second narrows the window datapath to 25 um and the port-side column by the rest.

.. list-table::
   :header-rows: 1

   * - window datapath
     - port-side column
     - setup slack at placement
     - overflow (H / V)
     - routing resources used
     - wire at global route
   * - 30 um
     - about 23 um
     - +59.4 ps
     - 0 / 0
     - 25.00%
     - 213,993 um
   * - 25 um
     - about 28 um
     - +57.0 ps
     - 0 / 0
     - 26.84%
     - 227,635 um

The narrower datapath spreads the X loop's 256 bits over a shorter span but pushes port-side logic across the path SRAMs' pins, and it took 6% more wire for less slack. The 1.1 arrangement was kept. Neither run had overflow, so no SRAM or logic had to move.

Slew on the scan_en tree
------------------------

The first sign-off run of the routed bank (layout of a435277's flow without its ECO stage) failed one check::

    FAIL  electrical   11 of 13 items passed, 81 s
            fail slew/func/SS: 29 pins over; worst rebuffer1479/A 0.329 ns (at most 0.32), rebuffer1478/A 0.329 ns (at most 0.32)

The 29 pins are the ``scan_en`` tree and an inverter tree that repair had hung on it. The flow's timer held ``scan_en`` and ``test_mode`` constant by case analysis, so it saw 23 ps of slew on rebuffer1479/A, and no repair acted on these nets. With the case analysis lifted the same timer read 341 ps. The compact bank therefore gets an ECO stage on its routed database (flow/rob_bank/eco.tcl): it extracts the wires, repairs slew with 10% margin and the case analysis lifted, then setup and hold with 10 ps of hold margin, with every standing cell locked around the legalizer, and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - 
     - before the ECO stage
     - after it
   * - slew at rebuffer1479/A, case analysis lifted, SS
     - 341 ps
     - 226 ps
   * - pins over 290 ps, case analysis lifted
     - 92 (0 with it)
     - 0
   * - cells resized for slew
     - 
     - 3
   * - nets routed again
     - 
     - 573, 0 router violations
   * - setup and hold slack, flow's timer
     - +64.6 ps, +9.4 ps
     - +64.5 ps, +14.8 ps

Sign-off
--------

``signoff run signoff/rob_bank_compact.toml --record`` on the layout of ed1389d's flow gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults do not apply). Its figures, recorded in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - compact bank
     - 1.1 bank
   * - die
     - 80.46 x 104.22 um, 8,385.5 um2
     - 90.83 x 104.22 um, 9,466.1 um2
   * - setup slack, func SS
     - +75.0 ps
     - +28.8 ps
   * - hold slack, FF
     - +13.9 ps
     - +9.1 ps
   * - clock skew
     - 12.2 ps
     - 29.1 ps
   * - cells placed, cell area
     - 24,061, 3,870.9 um2
     - 
   * - wire
     - 166,441 um
     - 
   * - static IR drop
     - 0.29%
     - 0.24%
   * - power
     - 27.74 mW
     - 27.75 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 96.7% and 95.0%
     - 96.7% and 95.0%

The shorter outline shortened the wires, and the counters' upper halves, which the 1.1 ECO had hung on clones of their clock gates, sit on the clock tree like every other register here, so skew fell back to the 1.0 level. The same two counter mutants survive the sign-off bench as in 1.1, and the deposit testbench catches them (make counters-deposit-mutants). The deposit testbench passes 117 of 117 reads on the compact bank's netlist.

Scan chains: 16, of 340 and 341 flops (5,452 in all).
