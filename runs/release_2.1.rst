Release 2.1
===========

Release 2.1, the compact product with spare islands, is commit b4a5f2e. It was built from a fresh clone with ``build`` pointing at an empty folder, on 15 cores with ``THREADS=8``, by one script that ran the steps below one after another, in 135 min in all. The clone was of commit fbc6435. Its ``make handoff`` stopped at the island tables, which the hand-off manifest did not yet list, and b4a5f2e, which changes only flow/handoff/handoff.mk and flow/handoff/manifest.py, was pulled into the same clone before ``make handoff`` ran again. Every other step ran on the same build, and the release runs of releases 1.0, 1.1 and 2.0 ran on it too.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` (at fbc6435)
     - SIGNOFF PASS at all ten configurations: ``rob_bank`` (28 checks), ``rob_top`` (30), ``rob_bank_counters48`` (29), ``rob_top_counters48`` (31), ``rob_bank_compact`` (28), ``rob_top_compact`` (30), ``rob_bank_spares`` (28), ``rob_top_spares`` (30), ``rob_bank_metal_trial`` (29) and ``rob_top_metal_trial`` (31). The mask comparison of the trial (M1 to M5 and V1 to V4 at each level, 45,038 and 79,526 cells in place); the counters proof and its failing case; the deposit testbench on the RTL, the 1.1 synthesis and the 1.1, compact and 2.1 bank netlists (117 of 117 reads each), and its 1.0 and mutant cases; the bump-source comparisons of the compact and 2.1 tops; the pin-order comparison and ``make pin-tables-2.1`` (all five edges equal to 2.0); 0 of 13 own checks failed on the 1.1 layouts, 0 of 15 on the compact layouts, 0 of 15 and 0 of 8 spare checks on the 2.1 layouts, and 0 of 14 and 0 of 8 on the merged trial layout
     - 77 min 44 s
   * - ``make handoff`` (at fbc6435)
     - stopped: ``no manifest entry for islands/revision_bits.rst``
     - 6 s
   * - ``make checks-spares-fails checks-spares-good``
     - all 12 spare cases failed as expected, and the good layout passed every part
     - 1 s
   * - ``make handoff`` (at b4a5f2e)
     - 38 files of release 1.1 in ``build/handoff``, 38 of release 2.0 in ``build/handoff_2.0`` and 41 of release 2.1 in ``build/handoff_2.1``, each listed in its ``MANIFEST``
     - a few seconds, the views being written by ``make signoff``
   * - ``signoff run signoff/rob_bank.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 4 min 20 s
   * - ``signoff run signoff/rob_top.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22
     - 6 min 14 s
   * - ``signoff run signoff/rob_bank_counters48.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 5 min 30 s
   * - ``signoff run signoff/rob_top_counters48.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22
     - 6 min 19 s
   * - ``signoff run signoff/rob_bank_compact.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 5 min 1 s
   * - ``signoff run signoff/rob_top_compact.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22
     - 6 min 19 s
   * - ``signoff run signoff/rob_bank_spares.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 5 min 12 s
   * - ``signoff run signoff/rob_top_spares.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22, ``levels`` on the 2.1 bank's run and ``rebuilt`` on the island tables passed
     - 6 min 19 s
   * - ``signoff run signoff/rob_bank_metal_trial.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21, with ``frozen`` and ``equiv``
     - 5 min 49 s
   * - ``signoff run signoff/rob_top_metal_trial.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22, with ``frozen``, ``equiv`` and ``levels`` on the bank trial's run
     - 6 min 18 s

The release runs end::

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

Nothing was open: ``signoff/pending`` is empty, and the ``record`` check found every main figure within 2% of runs/signoff.csv. ``make signoff`` wrote the same rows into runs/signoff.csv as the working runs before it, so the file of the commit was left unchanged.

Layouts rebuilt
---------------

Every DEF and netlist of the build equals the working build that made the figures of runs/spares.rst and runs/metal_trial.rst (the 2.1 and trial levels at f40fce6), byte for byte. The 1.0, 1.1 and 2.0 netlists have the SHA-256 of their release records (1.0: ``rob_bank.v`` d4951ab9..., ``rob_bank.logic.v`` ed83a96f..., ``rob_top.v`` 839225d4..., ``rob_top.logic.v`` 247b88dd...; 1.1: 6978c619..., 5b2ff3ad..., 60a9d549..., bb1c178d...; 2.0: ``rob_bank.v`` a0afd0aa..., ``rob_bank.logic.v`` fe8a3db5..., ``rob_top.v`` 510972d0..., ``rob_top.logic.v`` af5d462f...), and their DEFs equal those of the builds that released them. The flow changes of 2.1 act only where a level's settings ask for spares, so the earlier products take the same steps as before.

The trial's own layouts, which are not shipped, have these netlists and GDS: ``metal/rob_bank/6_final.v`` 1c86c3f4..., ``metal/rob_top/6_final.v`` 8ace46d5..., ``metal/rob_bank/6_final.gds`` 89127214..., ``metal/rob_top/6_final.gds`` fcf71ec4....

Hand-off files of release 2.1
-----------------------------

The manifest of ``build/handoff_2.1`` names release ``2.1 (compact product with spare islands)`` and commit b4a5f2e on every row. It lists the 38 files of the earlier hand-offs and the three generated tables of the integration notes (``islands/rob_bank.rst``, ``islands/rob_top.rst``, ``islands/revision_bits.rst``), which equal those committed in doc/islands, as sign-off's ``rebuilt`` check of ``rob_top_spares`` compared. The pin tables equal those of 2.0 after their generator line (``make pin-tables-2.1``). The GDS files and netlists are these.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - SHA-256
   * - ``rob_bank/rob_bank.gds``
     - GDS
     - ``c734179f7540ecc5cfb36b51d431642547164d11033873828ee70a1c107d5369``
   * - ``rob_bank/rob_bank.logic.v``
     - netlist without fill, tap and decap cells
     - ``a8ab469e616891d9409e0182444012897eb701e83fd508644d81b98567d180ab``
   * - ``rob_bank/rob_bank.v``
     - netlist
     - ``9803f5f479d806fe59cf7b7321d2366135b811d36b93ed45afa8669a31103773``
   * - ``rob_top/rob_top.gds``
     - GDS
     - ``5865ddab55a5a8fbd9b304ada4d7636444cb2384cc281a2e7b705aa2f2f336c2``
   * - ``rob_top/rob_top.logic.v``
     - netlist without fill, tap and decap cells
     - ``4c5bd80863ea5e3a96a7dfd476b35e609465001d90b0d860ccadd1779d88b0d5``
   * - ``rob_top/rob_top.v``
     - netlist
     - ``0bc58b3ec2f38568ec4086b7ffa74c1a1fe7a78bf21295f8a1548e294215406b``

Not run
-------

``make checks-fails`` and ``make checks-fails-compact`` were not run in this release run; the 1.1 and compact layouts are those of their releases, where they ran. The metal trial has no hand-off, so ``handoff-sdc`` did not run on it.

Targets against measured figures
--------------------------------

Release 2.1 keeps 2.0's function, outlines, pins and port budgets, and adds spare islands at both levels (16 in the bank, 62 at the top, each of 20 cells with two scan flops on the core tree and chains), a revision byte of tie-cell pairs at the top, and test-input trees repaired before the clock tree (doc/plan.rst, Release 2.1). A metal-only ECO stage maps a gate-level patch onto the nearest unused spares and routes only the changed nets below M5. Its trial, a sample patch at each level with the top's revision flipped to 0x03, is signed off as one revision. All four configurations give SIGNOFF PASS, and all 15 own checks and the eight spare checks pass on the 2.1 layouts, as do 14 own checks (all but the hand-off check) and the spare checks with the used spares on the merged trial layout. Releases 1.0, 1.1 and 2.0 still rebuild byte for byte. Release 2.1 is commit b4a5f2e: from a fresh clone with an empty build folder, ``make signoff``, ``make handoff`` and ``signoff run --release`` at all ten configurations passed, with nothing open, and the 2.1 layouts came out byte for byte those of the figures in this section.

.. image:: layout_spares.png
   :width: 440

The routed 2.1 top with its banks in place and the spare islands of both levels in magenta (``make picture-spares``); runs/bank_spares.png shows the bank and runs/bank_metal_trial.png the trial bank with the spares that its patch used. The 2.1 figures in this section come from the layouts of commit f40fce6, the sign-off runs ``build/signoff/rob_bank_spares``, ``build/signoff/rob_top_spares``, ``build/signoff/rob_bank_metal_trial`` and ``build/signoff/rob_top_metal_trial`` made on them with ``--record``, ``make checks-2.1`` and ``make checks-metal-trial`` (runs/spares.rst, runs/metal_trial.rst). The release run of b4a5f2e rebuilt the same layouts byte for byte, and its ``--release`` runs found every main figure within 2% of runs/signoff.csv. The 2.0 figures are those of its release.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1
     - release 2.0
     - run of the 2.1 figure
   * - outlines
     - the 2.0 outlines exactly (bank 8,385.4 to 8,385.7 um2, top 57,410.6 to 57,410.9 um2)
     - bank 8,385.5 um2, top 57,410.7 um2
     - the same
     - sign-off (goals)
   * - pins and pin tables
     - equal to 2.0
     - equal on all five edges, order, layers and places
     - 
     - ``make pin-tables-2.1``; own check pin-order
   * - spare islands
     - no cell more than 18 um from one; the whole mix in each
     - bank 16 islands, farthest cell 16.713 um; top 62, 17.452 um; every island 20 cells with the whole mix
     - none
     - ``make checks-spares`` (distance, mix)
   * - spare share
     - about 2% of cells and 1% of cell area expected
     - bank 1.30% and 0.99%; top 9.95% and 8.31% (see runs/spares.rst)
     - 
     - ``make checks-spares``
   * - unused spares
     - inputs tied, output open; flops on the tree and a chain
     - bank 272 gates and 32 flops, top 1,054 and 124, all as required
     - 
     - ``make checks-spares`` (ties, flops)
   * - bank utilization at the start
     - 64.5% within 1%
     - 64.6%
     - 64.6%
     - own check utilization
   * - channels and spine
     - channels at most 12 um, spine 50 um
     - as 2.0: west, east and north 12.000 um, south 11.964, middle 11.976, spine 50.004 um
     - the same
     - own check channels
   * - setup slack at SS
     - 0 ps or more at 800 MHz
     - bank +30.2 ps, top +94.2 ps, flat +21.7 ps
     - +75.0, +95.5, +64.5 ps
     - sign-off; own check flat-timing
   * - hold slack at FF
     - 0 ps or more
     - bank +13.5 ps, top +10.2 ps, flat +11.3 ps
     - +13.9, +13.5, +13.3 ps
     - sign-off; own check flat-timing
   * - modes and corners
     - func and shift at SS, TT and FF, the 1.1 port budgets
     - all timed, no negative slack
     - the same
     - sign-off
   * - static IR drop
     - bank 0.5%, top 1.5%, 2% summed, PLL rail 1.5%
     - bank 0.28%, top 1.02%, 1.30% summed, PLL rail 0.165%
     - 0.29%, 1.02%, 1.31%, 0.165%
     - sign-off; own check pll-ir
   * - PLL keep-out, PLL pins
     - clean; every pin timed in both modes
     - clean; all 13 in func and shift at SS and FF
     - the same
     - own checks keepout, pll-pins
   * - scan chains
     - at most 400 flops, one domain
     - bank 16 of 342 to 343, top 75 of 188 to 343; shift simulation passes
     - bank 16 of 340 to 341
     - own checks scan-chains, scan-shift
   * - SLVT cells
     - at most 35% per level
     - bank 3.1%, top 2.5%
     - 3.8%, 3.3%
     - own check slvt
   * - clock at the bank boundary
     - within 30 ps
     - -8.3 to -7.0 ps at SS, -6.3 to -4.9 at TT, -5.4 to -3.9 at FF
     - -2.4 to +2.6 ps
     - own check clock
   * - top's Liberty against flat timing
     - within 5 ps
     - within 2.7 ps (scan ports), 0.8 ps elsewhere
     - within 3.1 ps
     - own check liberty-true
   * - hand-off constraints, standalone
     - within 1 ps of sign-off
     - 24 figures within 0.128 ps
     - within 0.68 ps (0.124 ps with the 2.1 hand-off scripts)
     - own check handoff-sdc on build/handoff_2.1
   * - testbench, mutants, coverage
     - the locked 1.1 bench; 85% and 70% of mutants; 90% lines and branches
     - 4.0, 0.998 and 2.61 records per cycle, latency 11; mutants bank 96.7% and 95.0%, top 96.7% and 100%; coverage bank 100% and 99.4%, top 100% and 99.7%
     - the same
     - sign-off
   * - 48-bit counters on the netlist
     - 117 of 117 deposit reads
     - 117 of 117 on the 2.1 bank netlist
     - 117 of 117
     - ``make counters-deposit-netlist``
   * - DRC, router violations, LVS
     - none
     - none at either level
     - none
     - sign-off
   * - power on the workload
     - 
     - bank 27.77 mW, top 128.2 mW with the banks
     - 27.74, 127.5 mW
     - sign-off
   * - metal trial
     - SIGNOFF PASS at both levels, no cell added, removed or moved, equivalent to the patched RTL
     - PASS at both; bank setup +27.6 ps and hold +13.5 ps (from +30.2 and +13.5), top +94.2 and +10.2 ps (unchanged); no cell added, removed, moved or resized; 12 and 6 nets rerouted; masks M1 to M5 and V1 to V4 changed at each level, M5 and V4 by removals only
     - 
     - sign-off of the trial configurations; ``make metal-trial``; ``make checks-metal-trial``
