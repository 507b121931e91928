Release 1.2 build: the full-size product with spare islands
===========================================================

Both 1.2 levels were built by ``make gds-top-full`` (flow/full/full.mk) from the synthesis of the 2.1 sources into build/full, at eight threads, and signed off with ``signoff run signoff/rob_bank_full.toml --record`` and then ``signoff run signoff/rob_top_full.toml --record``. The layouts are those of commit b06c590, and every later commit up to 0a280be rebuilt them with the same DEFs and netlists. The sign-off rows were recorded at 7dcf930, and ``make checks-1.2`` ran on the same layouts. Both levels give SIGNOFF PASS: the bank with 28 checks passed, the top with 30.

Bank
----

The bank keeps the 1.0 outline (90.828 x 104.220 um) with the 1.1 SRAMs. Synthesis gave 20,698 cells. Its 17 islands (340 spares, 34 flops) all reach the bank's logic and take the full mix.

The first 1.2 bank, with the 2.1 settings over the 1.0 outline, signed off at +32.1 ps of setup. The route stage's repair then kept its 5 ps margin in hand and gave the rest back, as in 2.1 (runs/trace_2.1.rst). With ``route_setup_margin`` at 60 ps the flow's slack on the global routes came to +106.3 ps, and the routed-database repair found no setup violation.

.. list-table::
   :header-rows: 1

   * - stage (flow's timer at SS)
     - route margin 5 ps
     - route margin 60 ps
   * - 3_place
     - +57.5 ps
     - +57.5 ps
   * - 4_cts
     - +28.5 ps
     - +28.5 ps
   * - 5_route
     - +21.1 ps
     - +106.3 ps
   * - 6_final
     - +21.9 ps
     - +111.9 ps
   * - sign-off
     - +32.1 ps
     - +110.5 ps
   * - SLVT cells
     - 2.5%
     - 5.0%

The test-input trees were repaired at placement on the parasitics of a global route, with the case analysis of ``scan_en`` and ``test_mode`` lifted, and 339 and 34 cells were then held. The routed-database safeguard repaired nothing::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     25021
        final |     +0.0% |       0 |       0 |             0 |         0

Top
---

The top keeps the 1.0 width with the banks snapped toward the middle channel (255.656 x 244.380 um, 62,477 um2). Its 66 islands hold 913 spares: 29 reach the spine or a lane fence and keep the full mix, and 37 in the channels take the channel mix without flops. The global route ran with no overflow (the bank's with one track over, which the detailed route closed). The first detailed route stopped on 22 end-of-line violations on M4 at the pins of ``u_ack_queue0`` and ``u_cpl_queue0`` (x = 128.69 to 128.74 um), on six nets, four of them tie nets of the SRAMs' write masks::

    [WARNING DRT-9910] 22 violations are left after 5 rounds; this layout does not close.
    route: round 1 wires 6 nets again
    [INFO DRT-0199]   Number of violations = 0.

The stage's rewire round (``route_rewire_rounds``) took the wires off those six nets and routed them again with every other wire standing, and the route closed. The 1.0 top, with the same SRAM places, had closed without it. The routed-database safeguard repaired nothing at the top either.

The clock tree stage gave the core tree a skew of 19.9 ps on 155.7 to 175.6 ps of latency. Sign-off reads 16.9 ps, against 15.4 ps in 2.0 and 28.6 ps in 2.1.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank_full``
     - ``rob_top_full``
   * - setup slack at SS
     - +110.5 ps
     - +62.4 ps (flat +72.4 ps)
   * - hold slack at FF
     - +14.2 ps
     - +14.3 ps (flat +14.5 ps)
   * - clock skew
     - 14.4 ps
     - 16.9 ps
   * - static IR drop
     - 0.31%
     - 1.09% (1.40% summed, PLL rail 0.165%)
   * - power on the workload
     - 27.82 mW
     - 128.0 mW with the banks
   * - spare cells, share of cells and of cell area
     - 340, 1.38%, 1.05%
     - 913, 7.54%, 5.58%
   * - farthest cell from an island
     - 16.787 um
     - 17.237 um
   * - SLVT cells
     - 5.0%
     - 3.6%

``make checks-1.2`` passed all 16 own checks and the eight spare checks with the region rule. The start utilization is 56.2% for the 1.0 freeze netlist in the 1.2 core and 57.0% for 1.2's own synthesis, printed beside it. The channels are 12.000 um west and north, 11.996 east, 11.964 south and 11.976 in the middle. The clock at the bank boundary is within -4.1 to +1.3 ps of the top's port registers, the Liberty view within 3.6 ps of flat timing, and the standalone hand-off constraints within 0.187 ps of sign-off. The clock-path slew is at most 85.2 ps at SS, with the least margin 162.7 ps at an SRAM clock pin against its 227 ps default. The bank's chains hold 342 or 343 flops and the top's 181 to 343. The deposit testbench read 117 of 117 counters on the 1.2 bank netlist.

Not run or open
---------------

The top's spare share stays far over the 2% expected of a level, because its few cells are spread over its channels, which the rule covers. The 60 ps route margin costs 2.5 points of SLVT cells in the bank, whose leakage was not compared with a build at 5 ps.
