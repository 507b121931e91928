Release 2.0
===========

Release 2.0, the compact derivative, is commit 167094b. It was built from a fresh clone of that commit with ``build`` pointing at an empty folder, on 15 cores with ``THREADS=8``, by one script that ran the steps below one after another, in 88 min 8 s in all. The script also ran the release runs of releases 1.0 and 1.1 on the same build.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS at ``rob_bank`` (28 checks), ``rob_top`` (30), ``rob_bank_counters48`` (29), ``rob_top_counters48`` (31), ``rob_bank_compact`` (28) and ``rob_top_compact`` (30); the counters proof and its failing case; the deposit testbench on the RTL, the 1.1 synthesis, the 1.1 ECO netlist and the compact bank netlist (117 of 117 reads each), its 1.0 and mutant cases; the bump-source and pin-order comparisons; 0 of 13 own checks failed on the 1.1 layouts and 0 of 15 on the compact layouts
     - 49 min 12 s
   * - ``make handoff``
     - 38 files of release 1.1 in ``build/handoff`` and 38 of release 2.0 in ``build/handoff_2.0``, each listed in its ``MANIFEST``
     - 5 s, the views being already written by ``make signoff``
   * - ``make checks-fails-compact``
     - all 17 cases and both keep-out cases failed as expected under the compact targets
     - 20 s
   * - ``signoff run signoff/rob_bank.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 5 min 13 s
   * - ``signoff run signoff/rob_top.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22
     - 7 min 24 s
   * - ``signoff run signoff/rob_bank_counters48.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 5 min 55 s
   * - ``signoff run signoff/rob_top_counters48.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22
     - 7 min 29 s
   * - ``signoff run signoff/rob_bank_compact.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 5 min 46 s
   * - ``signoff run signoff/rob_top_compact.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22, ``levels`` on the compact bank's run and ``rebuilt`` on the compact pin tables passed
     - 6 min 45 s

The release runs end::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_counters48: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_counters48: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_compact: 31 passed; not applicable: frozen, antenna, faults

Nothing was open: ``signoff/pending`` is empty, and the ``record`` check found every main figure within 2% of runs/signoff.csv. ``make signoff`` wrote the same rows into runs/signoff.csv as the runs before it, so the file of the commit was left unchanged. The figures of the compact levels are those that runs/bank_compact.rst and runs/top_compact.rst give, and the compact DEFs and netlists are byte for byte those of the build that made them.

Releases 1.0 and 1.1 rebuilt
----------------------------

The 1.0 and 1.1 layouts that ``make signoff`` rebuilt on the way have DEFs equal to those of the release build of 7c3a54b, and netlists with the SHA-256 that runs/release.rst and runs/release_1.1.rst give (1.0: ``rob_bank.v`` d4951ab9..., ``rob_bank.logic.v`` ed83a96f..., ``rob_top.v`` 839225d4..., ``rob_top.logic.v`` 247b88dd...; 1.1: ``rob_bank.v`` 6978c619..., ``rob_bank.logic.v`` 5b2ff3ad..., ``rob_top.v`` 60a9d549..., ``rob_top.logic.v`` bb1c178d...). Their GDS files have the same length as those of release 1.1 and differ only in the date fields of the library and structure headers (250 records of the bank's file and 282 of the top's, all BGNLIB or BGNSTR). The own checks on the 1.1 layouts give the figures of release 1.1, except that flat timing now reads the 1.1 top's own netlist and parasitics, where before it read those of the 1.0 top: its shift setup slack moved from 677.7 to 677.2 ps at SS and from 825.4 to 825.1 ps at FF, and every other figure stayed.

Hand-off files of release 2.0
-----------------------------

The manifest of ``build/handoff_2.0`` names release ``2.0 (compact derivative)`` and commit 167094b on every row. It lists the same 38 files as that of release 1.1: the pin tables of both levels, for each level its GDS, abstract LEF, Liberty at SS, TT and FF, netlist with and without physical cells, SPEF, and standalone constraints for ``func`` and ``shift`` at SS, TT and FF, and the PLL's LEF, Liberty and model, which are marked as data-sheet estimates. The pin tables equal those committed in doc/pins/compact, which sign-off's ``rebuilt`` check of ``rob_top_compact`` compared. The GDS files and netlists are these.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - SHA-256
   * - ``rob_bank/rob_bank.gds``
     - GDS
     - ``f566996a908a5f3176ae8e2500a510a34fa99eb6a5b02c2afb8ea0f69f3f559d``
   * - ``rob_bank/rob_bank.logic.v``
     - netlist without fill, tap and decap cells
     - ``fe8a3db5a7e548c8255bb81eb57666ba85108f95d2f50208fc19f2babb6d34cf``
   * - ``rob_bank/rob_bank.v``
     - netlist
     - ``a0afd0aa22a56cdce0d9a1831a356209b6f596fe0dc9abba94ad84769626d513``
   * - ``rob_top/rob_top.gds``
     - GDS
     - ``62976b8c1b39245aae9e4310f6d2c4f941161e409e0a619e0edd5a7404919f6b``
   * - ``rob_top/rob_top.logic.v``
     - netlist without fill, tap and decap cells
     - ``af5d462f5eb4cd79b07f8645a1b5791fc40fe2a3c743b15a95a1e917b3df5c35``
   * - ``rob_top/rob_top.v``
     - netlist
     - ``510972d03c3a41599670fe9b76bf39ac393e87c2009dd0083e1b79a368695e27``

Checks after the script
-----------------------

After the script, on the same build, ``make checks-fails`` with the 1.1 layouts, sign-off runs and hand-off (the variables of ``make checks-eco``) failed all 11 of its cases and both keep-out cases as expected. ``make check-channels`` on the 1.1 top fails, as it must on the frozen 1.0 and 1.1 tops::

    FAIL: the south channel at u_bank3 is 12.012 um, over 12 um
    CHECK FAILED: rob_top: widest channels west 12.000, east 11.996, south 12.012, north 12.012, middle 11.976 um (at most 12), spine 50.004 and 50.004 um (50 within 0.054)

For that reason the outline checks ``channels`` and ``pin-order`` are not part of ``make checks`` and ``make checks-eco``. The release did not run ``make checks-fails`` on the 1.0 layouts.

Targets against measured figures
--------------------------------

Release 2.0 builds the compact derivative by the whole flow from synthesis at each level, sharing the 1.0 stage scripts with settings of its own (doc/plan.rst, Release 2.0). Both compact levels give SIGNOFF PASS, ``rob_bank_compact`` first and ``rob_top_compact`` with ``levels`` on its run, and all 15 of the project's own checks pass on the compact layouts with the compact targets, each failing on its bad input. Releases 1.0 and 1.1 still rebuild with their DEFs and netlists byte for byte equal to their release builds. Release 2.0 is commit 167094b: from a fresh clone with an empty build folder, ``make signoff``, ``make handoff`` and ``signoff run --release`` at all six configurations passed, with nothing open.

.. image:: layout_compact.png
   :width: 440

The routed compact top with its banks in place (``make picture-compact``); runs/bank_compact.png shows the compact bank. The 2.0 figures in this section come from the ``make signoff`` of the release 2.0 run (commit 167094b): its sign-off runs ``build/signoff/rob_bank_compact`` and ``build/signoff/rob_top_compact``, recorded in runs/signoff.csv and equal in its ``--release`` runs, and its ``make checks-compact``. The same layouts, byte for byte, gave them first at f9613bb and 03b9921. The 1.1 figures are those of its release.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0
     - release 1.1
     - run of the 2.0 figure
   * - outlines
     - bank at most 8,400 um2, top at most 58,000 um2
     - bank 80.46 x 104.22 um (8,385.5 um2), top 234.924 x 244.38 um (57,410.7 um2)
     - bank 9,466.1 um2, top 62,492.6 um2
     - sign-off (goals)
   * - top aspect ratio
     - at most 1.3
     - 1.04
     - 1.05
     - sign-off
   * - bank utilization at the start
     - 64.5% within 1% (56% for 1.0 and 1.1)
     - 64.6% (the floorplan's own figure is 64.0%)
     - 56.2%
     - own check utilization
   * - channels and spine
     - channels at most 12 um, spine 50 um
     - west, east and north 12.000 um, south 11.964 um, middle 11.976 um, spine 50.004 um
     - north and south 12.012 um (a miss, see README.rst, section Open and weak)
     - own check channels
   * - setup slack at SS
     - 0 ps or more at 800 MHz
     - bank +75.0 ps, top +95.5 ps, flat +64.5 ps
     - bank +28.8, top +67.4, flat +28.7 ps
     - sign-off; own check flat-timing
   * - hold slack at FF
     - 0 ps or more
     - bank +13.9 ps, top +13.5 ps, flat +13.3 ps
     - bank +9.1, top +13.5, flat +10.0 ps
     - sign-off; own check flat-timing
   * - modes and corners
     - func and shift at SS, TT and FF, the 1.1 port budgets
     - all timed, no negative slack
     - the same
     - sign-off
   * - static IR drop
     - bank 0.5%, top 1.5%, 2% summed, PLL rail 1.5%
     - bank 0.29%, top 1.02%, 1.31% summed, PLL rail 0.165% (floorplan estimate of the top 1.10%)
     - 0.24%, 1.09%, 1.32%, 0.165%
     - sign-off; own check pll-ir; runs/top_compact_ir.rst
   * - PLL keep-out, PLL pins
     - clean; every pin timed in both modes
     - clean; all 13 in func and shift at SS and FF
     - the same
     - own checks keepout, pll-pins
   * - scan chains
     - at most 400 flops, one domain
     - bank 16 of 340 to 341, top 75 of 175 to 341; shift simulation passes
     - bank 16 of 332 to 365
     - own checks scan-chains, scan-shift
   * - SLVT cells
     - at most 35% per level
     - bank 3.8%, top 3.3%
     - bank 2.0%, top 4.1%
     - own check slvt
   * - clock at the bank boundary
     - within 30 ps
     - -2.4 to +0.3 ps at SS, -0.4 to +2.2 ps at TT, +0.2 to +2.6 ps at FF
     - -5.1 to +2.0 ps
     - own check clock
   * - top's Liberty against flat timing
     - within 5 ps
     - within 3.1 ps (scan ports), 0.9 ps elsewhere
     - within 3.9 ps
     - own check liberty-true
   * - hand-off constraints, standalone
     - within 1 ps of sign-off
     - 24 figures within 0.68 ps
     - within 0.74 ps
     - own check handoff-sdc on build/handoff_2.0
   * - pin order along each edge
     - equal to 1.1
     - equal on all five edges; west, east and the bank's edge at the 1.1 places, north and south 10.368 um further west
     - 
     - ``make pin-order-compact``; own check pin-order
   * - testbench, mutants, coverage
     - the locked 1.1 bench; 85% and 70% of mutants; 90% lines and branches
     - 4.0, 0.998 and 2.61 records per cycle, latency 11; mutants bank 96.7% and 95.0%, top 96.7% and 100%; coverage bank 100% and 99.4%, top 100% and 99.7%
     - the same
     - sign-off
   * - 48-bit counters on the netlist
     - every deposit read correct
     - 117 of 117 reads on the compact bank netlist
     - 117 of 117 on the ECO netlist
     - ``make counters-deposit-netlist``
   * - DRC, router violations, LVS
     - none
     - none at either level
     - none
     - sign-off
   * - power on the workload
     - 
     - bank 27.74 mW, top 127.5 mW with the banks
     - 27.75 mW, 127.5 mW
     - sign-off
