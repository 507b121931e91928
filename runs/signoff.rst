Sign-off of both levels
=======================

Both levels were signed off with the whole ``signoff run`` on the layouts of commit 7923d47 (RTL of commit a2f28ef) with the testbench of commit 7c72c61, one level at a time, the bank first. Both runs were made with ``--record``, which wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
     - run folder
   * - ``rob_bank``
     - SIGNOFF PASS, 27 checks passed
     - 10 min 20 s at -j 8
     - ``build/signoff/rob_bank``
   * - ``rob_top``
     - SIGNOFF PASS, 29 checks passed (levels judged on the bank run above)
     - 13 min 33 s at -j 8
     - ``build/signoff/rob_top``

Lines of the bank's report::

    PASS  slack        36 of 36 items passed, 85 s
    PASS  gatesim      22 of 22 items passed, 525 s
    PASS  drc          3 of 3 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 612 s
    SIGNOFF PASS rob_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lines of the top's report::

    PASS  lvs          7 of 7 items passed, 223 s
    PASS  ir           4 of 4 items passed, 309 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first whole runs, on the layouts of commit a2f28ef, failed at the bank on mutants (25 of 30 caught), gatesim (the pll run sent traffic in test mode, where every clock gate is open) and record, and at the top on structure (reserved bits not listed), lvs (124 n-wells without a tap between the queue SRAM columns) and levels. The bench was sharpened, the test-mode traffic taken out, the reserved bits listed with their reason, and the SRAM pin strips filled before fill (runs/top_layout.rst).

Notes the runs print, and what they leave out
----------------------------------------------

- Paths through the SRAMs and the PLL rest on typical-only views and are estimates; so are power and IR drop, since the SRAM power is only what the Liberty states.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted. The SRAMs and the PLL are black boxes, taken as their LEF pins.
- DRC ran on a sample of windows (36 of 110 in the bank, 130 of 650 at the top); the markers in rules that stock blocks break too were not judged (14,676 in the bank, 180,270 at the top).
- The top's slack is timed on the bank's Liberty views; flat timing of both levels is the project's own check (``make checks``).

The project's own checks
------------------------

``make checks`` on these layouts passed 9 of 11 checks. The clock balance at the bank boundary then missed its 30 ps window by 0.4 ps at ``u_bank0`` (+30.4, +30.0, +27.9, +28.8 ps at SS), because the top balanced its registers to the middle of the bank's min and max clock paths while the bank's port registers sit at the max path. Commit affe8f2 aims at the max path; one pad buffer ahead of the register tap brought the four banks to -0.8, -0.8, -3.0 and -2.3 ps at SS. The top was signed off again on that layout (SIGNOFF PASS, 29 checks, 13 min 58 s, setup +90.8 ps, hold +12.7 ps), and ``make checks`` then passed 10 of 11. The remaining miss is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 bank chains and 75 top chains shift 64 bits each after their length
   * - control outputs after reset (four states)
     - none unknown, on the RTL, the synthesized and the final netlists, with the PLL locking, held in reset and without a reference
   * - SLVT
     - bank 1.8%, top 2.7% (at most 35%)
   * - scan chains
     - bank 16 chains of 332 to 333 flops, top 75 chains of 175 to 333, one domain each
   * - bank utilization
     - start 56.2%, placed 64.1%
   * - clock balance at the bank boundary
     - -0.8 to -3.0 ps at SS, +0.1 to +2.2 ps at FF (30 ps window); insertion 293.2 ps to the top's port registers at SS (after the fix)
   * - PLL keep-out
     - no foreign shape or cell
   * - PLL rail IR drop
     - VDD_PLL 0.165%, VSS_PLL 0.043% (at most 1.5%)
   * - PLL pins in both modes
     - miss: BYPASS untimed in both modes, RESET and CFG held constant in shift
   * - flat timing, both levels
     - func SS setup +33.0 ps, hold +39.4 ps; func FF hold +13.0 ps; shift FF hold +11.1 ps; no negative slack (after the fix)
