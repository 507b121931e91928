Release 3.0
===========

Release 3.0, the deep-window derivative, is released at commit 09cde94. Its release run started from a fresh clone of that commit beside the locked files, with ``build`` pointing at an empty folder, on 15 cores with ``THREADS=8``, at 16:04, and every step passed. It took 10,422 s (173 min 42 s) in all.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - passed: every product built, eighteen SIGNOFF PASS with the release bars, the 3.0 hand-off written after the 3.0 sign-off, the counters proof and its failing case, the deposit testbench on every product, the 1.3 paths, dead-end case and directed bench, the bump-source, pin-order and pin-table comparisons, the own checks on every product (``checks-3.0`` 16 of 16 and 8 of 8 spare checks, ``checks-fails-3.0`` with every case failing as expected), the 3.0 floorplan check and its ten cases, both 3.0 proofs and their failing cases, the 3.0 bench, its directed bench on RTL, synthesis and final netlists, the window cases on the final netlists and on the 1.3 bank, the mutant cases, the 3.0 deposit testbench, the reset-bypass benches and the clock-slew cases
     - 173 min 0 s
   * - ``make handoff``
     - passed: 38, 38, 41, 43, 43 and 44 files in the manifests of build/handoff, build/handoff_2.0, build/handoff_2.1, build/handoff_1.2, build/handoff_1.3 and build/handoff_3.0, every row naming 09cde94
     - 40 s, the views having been written by ``make signoff``
   * - ``make checks-spares-fails checks-spares-good checks-fails-1.2``
     - passed: every spare case and the three utilization cases failed as expected, and the good cases passed
     - 1 s
   * - ``signoff lock``
     - LOCK PASS: no locked file missing or changed, no pending row
     - 1 s

The release pass of ``make signoff`` ran each configuration once with ``--release`` in place of ``--record``, so the ``record`` check compared every main figure with the committed rows of runs/signoff.csv, and the file was left unchanged. The clone stood beside a copy of the locked files, so ``lock`` was judged in every configuration and passed, and the 3.0 die-area goals were judged in both 3.0 configurations. The runs end::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_counters48: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_counters48: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_compact: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_spares: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_metal_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_metal_trial: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_full: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_full: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_full_metal_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_full_metal_trial: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_duplicate_ack: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_duplicate_ack: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_deep: 31 passed; not applicable: frozen, antenna, faults

Lines of the 3.0 steps from the run's log::

    PROOF PASSED: rob_bank_first_zero, sweep PASS, pdr PASS, 70 s
    PROOF FAILED: rob_bank_first_zero, sweep FAIL (cleared_window), pdr FAIL (cleared_window), 16 s
    PROOF PASSED: deep_take_mutant, induction PASS, pdr PASS, 5 s
    0 of 13 runs failed in build/deep_bench/rtl_3.0
    0 of 10 runs failed in build/deep_netlist/bank_3.0
    0 of 10 runs failed in build/deep_netlist/top_3.0
    0 of 8 window cases did not fail as expected with build/duplicate_ack/rob_bank/6_final.logic.v
    0 of 9 window cases did not fail as expected on build/duplicate_ack/src
    CHECK PASSED: final_3.0, 12 cases, 61 path duplicates answered within 16*m+w+24, least margin 19 cycles
    netlist_3.0: COUNTERS PASS 117 reads
    bump sources: the 4 sources lines of signoff/rob_top_deep.toml are those of build/deep/rob_top/reports/bumps.csv

Layouts rebuilt
---------------

All 64 final DEFs, final netlists, netlists without physical cells and synthesized netlists of releases 1.0 to 1.3 and both trials equal those of the 1.3 release run byte for byte. The 3.0 DEFs, netlists, placed DEFs and synthesized netlists of both levels equal those of the working build whose sign-off rows were recorded at 3e7c10d (runs/deep.rst, section Closure after the freeze).

The hand-offs of the frozen releases differ from the 1.3 release run in three kinds of file, none of them a change of the product. The GDS files differ only in the time stamps of their library and structure headers, and with those cleared each equals the 1.3 release run's. The SPEF files differ only in their ``*DATE`` line. The six standalone constraints of each top give the APB chain's port by the number of scan ports (``set apb_chain [expr {[llength [get_ports scan_in]] - 1}]``) where the 1.3 release run wrote 74, a change of commit 40ab9c0 that serves the 91 ports of 3.0. Every delay and every other line is the same, and ``handoff-sdc`` gives the same figures on both.

The manifest of ``build/handoff_3.0`` names release ``3.0 (deep-window derivative)`` and commit 09cde94 on every row. It lists 44 files: both levels' LEFs, Liberty views at SS, TT and FF, netlists with and without fill, tap and decap cells, DEFs, GDS and SPEF, the PLL's LEF, views and model, twelve standalone constraints, five pin tables equal to doc/pins/deep, the island tables of both levels, the revision bits and the bump table.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - SHA-256
   * - ``rob_bank/rob_bank.def``
     - final DEF
     - ``2de3bbb3c1d5fff0a7aba1cd2c31de4b98e3f39238bd1f49920c24377f308ac4``
   * - ``rob_bank/rob_bank.logic.v``
     - netlist without fill, tap and decap cells
     - ``57c0db9c834bc054ed72bfd02a1658a691021b617fdcab8eed69d7bac570dc11``
   * - ``rob_bank/rob_bank.v``
     - netlist
     - ``8fd04beb5c42e607d5dd994caff5e0835c76bec40877621bfc060556ac4b1ac4``
   * - ``rob_top/rob_top.def``
     - final DEF
     - ``fff4038a795823fcbb678fb7e9edceb2d2710c4647cb6f955c7fef86af4ade33``
   * - ``rob_top/rob_top.logic.v``
     - netlist without fill, tap and decap cells
     - ``215c573c1f70f4a0141599a25cd346543f926ee672fb16c509054ec5536cb60e``
   * - ``rob_top/rob_top.v``
     - netlist
     - ``5f682e6f3d03867b4bd58a32e0673ccdcdc3496c952243aaa085ee2b4774b4df``

Not run
-------

``make model`` is not part of ``make signoff``; the 3.0 RTL changes no message rule, and the model was not run for it. ``make checks-fails``, ``make checks-fails-compact`` and ``make deep-loop`` were not run; the first two judge layouts of earlier releases, where they ran, and the third times the X loop alone (runs/deep.rst). ``make loop-slack-bank-deep`` is not part of the run; its +102.6 ps comes from the working build of the same layouts.

Targets against measured figures
--------------------------------

The README's table of release 3.0 gives every target with its figure from this run. Three of them stand apart. Routing congestion at placement is 6.0% of the die over 100% against the 2% asked, the placement having been kept after three attempts (runs/deep.rst, section Congestion along the east window column). The proof that no port sees ``u_input.take`` stuck at 1 ends in an argument over cycles. The bank's drop is 0.389%, under its 0.5%, and rose from 0.297% with the clock-branch fix.
