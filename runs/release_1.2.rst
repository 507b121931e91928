Release 1.2
===========

Release 1.2, the full-size product with spare islands, is commit c888614. It was built from a fresh clone of that commit with ``build`` pointing at an empty folder, on 15 cores with ``THREADS=8``, by one script that ran the steps below one after another, in 109 min in all.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - passed: every product built, fourteen SIGNOFF PASS with the release bars, the proof, the deposit testbench on the 1.1, 2.0, 2.1 and 1.2 bank netlists, the bump-source, pin-order and pin-table comparisons, ``checks-eco``, ``checks-compact``, ``checks-2.1``, ``checks-metal-trial``, ``checks-1.2``, ``checks-full-metal-trial``, the clock-slew cases and the reset-bypass bench
     - 109 min 9 s
   * - ``make handoff``
     - passed: 38, 38, 41 and 43 files in build/handoff, build/handoff_2.0, build/handoff_2.1 and build/handoff_1.2
     - 12 s, the views having been written by ``make signoff``
   * - ``make checks-spares-fails checks-spares-good checks-fails-1.2``
     - passed: all 15 spare cases and the three utilization cases failed as expected, and the good cases passed
     - 2 s

The release pass of ``make signoff`` runs each configuration once with ``--release`` in place of ``--record``, so the ``record`` check compared every main figure with the committed rows of runs/signoff.csv, and the file was left unchanged. The runs end::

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

Nothing was open: ``signoff/pending`` is empty.

Layouts rebuilt
---------------

The 1.2 and 1.2 trial DEFs and netlists equal those of the working build that made the figures of runs/full.rst and runs/full_metal_trial.rst, byte for byte. The netlists of the frozen products have the SHA-256 of their release records, and their DEFs equal those of the builds that released them:

.. list-table::
   :header-rows: 1

   * - release
     - ``rob_bank.v``
     - ``rob_bank.logic.v``
     - ``rob_top.v``
     - ``rob_top.logic.v``
   * - 1.0 (runs/release.rst)
     - d4951ab9...
     - ed83a96f...
     - 839225d4...
     - 247b88dd...
   * - 1.1 (runs/release_1.1.rst)
     - 6978c619...
     - 5b2ff3ad...
     - 60a9d549...
     - bb1c178d...
   * - 2.0 (runs/release_2.0.rst)
     - a0afd0aa...
     - fe8a3db5...
     - 510972d0...
     - af5d462f...
   * - 2.1 (runs/release_2.1.rst)
     - 9803f5f4...
     - a8ab469e...
     - 0bc58b3e...
     - 4c5bd808...

The 2.1 trial's netlists are those of its record (``metal/rob_bank/6_final.v`` 1c86c3f4..., ``metal/rob_top/6_final.v`` 8ace46d5...). The 1.2 changes to shared scripts act only where the 1.2 settings ask for them, so the earlier products take the same steps as before.

Hand-off files of release 1.2
-----------------------------

The manifest of ``build/handoff_1.2`` names release ``1.2 (full-size product with spare islands)`` and commit c888614 on every row. It lists the 38 files of the earlier hand-offs, the three island and revision-bit tables and the two tables of pins moved against release 1.1, all of which equal the copies in doc/islands/full and doc/pins/moved_1.2, as sign-off's ``rebuilt`` check of ``rob_top_full`` compared. ``make pin-tables-1.2`` found the order, layers and places along every edge equal to release 1.1.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - SHA-256
   * - ``rob_bank/rob_bank.gds``
     - GDS
     - ``ff6c78aec4cd9f58c8c296152da3808c2151fa5449e9561f7520986958ca5b01``
   * - ``rob_bank/rob_bank.logic.v``
     - netlist without fill, tap and decap cells
     - ``9f842ed17c23156945dd8ba72e018d07d2fc73ad49062bbe04bafeccd04b56d3``
   * - ``rob_bank/rob_bank.v``
     - netlist
     - ``eedb4893e49557eb39cb3c1d7ad26fa35bbfd1e2945dcd68ebe87de125b26031``
   * - ``rob_top/rob_top.gds``
     - GDS
     - ``a87c0b7599d90635524bb512c0c655298f537eade4380a57bb55eee7d0953aca``
   * - ``rob_top/rob_top.logic.v``
     - netlist without fill, tap and decap cells
     - ``7a9b21ad3325ec41a82edcbfb57f02456833b49cbbca36360e1d2135c463c928``
   * - ``rob_top/rob_top.v``
     - netlist
     - ``9ebec7472d53e0446dbacfb4c9619fe7c16b89c77194315ff9ac9193a185baa0``

Not run
-------

``make checks-fails`` and ``make checks-fails-compact`` were not run in this release run; the 1.1 and compact layouts are those of their releases, where they ran. The metal trials have no hand-off, so ``handoff-sdc`` did not run on them. The commits after c888614 change documents and records only.

Targets against measured figures
--------------------------------

Release 1.2 is the product in the specification's outline. It builds 2.1's function by the whole flow in the outlines of release 1.0, with the banks snapped toward the middle channel so that every channel is at most 12 um, spare islands whose mix follows the floorplan's regions, and the answers to 2.1's open points (doc/plan.rst, Release 1.2). Its starting utilization of 56% is met by the outline fixed at the 1.0 RTL freeze: the own check judges the 1.0 freeze netlist in the 1.2 core (56.2%) and prints 1.2's own synthesis beside it (57.0%), because the 1.1 counters were added after that freeze. Both levels and both levels of its metal trial give SIGNOFF PASS, and all 16 own checks and the eight spare checks pass on the 1.2 layouts. Release 1.2 is commit c888614: from a fresh clone with an empty build folder, ``make signoff`` with ``SIGNOFF_FLAGS=--release`` (every product built and all fourteen configurations signed off with the release bars, nothing open) and ``make handoff`` passed, and releases 1.0, 1.1, 2.0, 2.1 and the 2.1 trial came out with the netlists of their release records.

.. image:: layout_full.png
   :width: 440

The routed 1.2 top with its banks in place and the spare islands of both levels in magenta (``make picture-full``); runs/bank_full_metal_trial.png shows the trial bank with the spares that its patch used. The 1.2 figures in this section come from the layouts of commit b06c590 (rebuilt with the same DEFs up to 0a280be), the sign-off runs ``build/signoff/rob_bank_full``, ``build/signoff/rob_top_full``, ``build/signoff/rob_bank_full_metal_trial`` and ``build/signoff/rob_top_full_metal_trial`` recorded at 7dcf930, ``make checks-1.2`` and ``make checks-full-metal-trial`` (runs/full.rst, runs/full_metal_trial.rst). The release run of c888614 rebuilt the same layouts byte for byte, and its ``--release`` runs found every main figure within 2% of runs/signoff.csv. The 1.1 figures are those of its release.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2
     - release 1.1
     - run of the 1.2 figure
   * - outlines
     - bank 9,466.0 to 9,466.2 um2; top at most 62,493 um2, aspect ratio at most 1.3
     - bank 9,466.1 um2; top 62,477.2 um2 (255.656 x 244.380 um), 1.05
     - bank 9,466.1 um2, top 62,492.6 um2
     - sign-off (goals)
   * - channels and spine
     - channels at most 12 um, spine 50 um
     - west and north 12.000 um, east 11.996, south 11.964, middle 11.976, spine 50.004 um
     - north and south 12.012 um (a miss)
     - own check channels
   * - pins
     - order on every edge equal to 1.1
     - equal on all five edges, order, layers and places along the edge; the 83 north pins move 0.060 um south with the die edge
     - 
     - ``make pin-tables-1.2``; own check pin-order
   * - bank utilization at the start
     - 56% within 1% at the RTL freeze
     - 56.2% (1.0 freeze netlist in the 1.2 core); 1.2's own synthesis 57.0%, not judged
     - 56.0%
     - own check utilization
   * - setup slack at SS
     - 0 ps or more at 800 MHz
     - bank +110.5 ps, top +62.4 ps, flat +72.4 ps
     - see runs/release_1.1.rst
     - sign-off; own check flat-timing
   * - hold slack at FF
     - 0 ps or more
     - bank +14.2 ps, top +14.3 ps, flat +14.5 ps
     - see runs/release_1.1.rst
     - sign-off; own check flat-timing
   * - modes and corners
     - func and shift at SS, TT and FF, the 1.1 port budgets
     - all timed, no negative slack
     - the same
     - sign-off
   * - PLL
     - 13 pins timed in both modes; keep-out clean
     - all 13 in func and shift at SS and FF; no foreign shape or cell
     - the same
     - own checks pll-pins, keepout
   * - static IR drop
     - bank 0.5%, top 1.5%, 2% summed, PLL rail 1.5%
     - bank 0.31%, top 1.09%, 1.40% summed, PLL rail 0.165%
     - see runs/release_1.1.rst
     - sign-off; own check pll-ir
   * - clock skew at the top
     - near 2.0's 15.4 ps (2.1: 28.6 ps)
     - 16.9 ps
     - 18.7 ps
     - sign-off
   * - spare islands
     - no cell more than 18 um from one; full mix where the reach meets logic, channel mix without flops elsewhere
     - bank 17 islands, all full, farthest cell 16.787 um; top 66, 29 full and 37 channel, 17.237 um
     - none
     - ``make checks-spares`` (distance, region)
   * - spare share
     - top about 7 to 8% of cells, bank about 1.3%
     - top 7.54% of cells and 5.58% of cell area; bank 1.38% and 1.05%
     - 
     - ``make checks-spares``
   * - unused spares
     - inputs tied, output open; flops on the tree and a chain
     - bank 289 gates and 34 flops, top 789 and 58, all as required
     - 
     - ``make checks-spares`` (ties, flops)
   * - test-input trees
     - the routed-database safeguard repairs nothing
     - nothing repaired at either level
     - 
     - logs/5_eco.log of each level (runs/full.rst)
   * - scan chains
     - at most 400 flops, one domain
     - bank 16 of 342 to 343, top 75 of 181 to 343; shift simulation passes
     - bank 16 of 332 to 365
     - own checks scan-chains, scan-shift
   * - SLVT cells
     - at most 35% per level
     - bank 5.0%, top 3.6%
     - 
     - own check slvt
   * - DRC, router violations, LVS
     - none
     - none at either level
     - none
     - sign-off
   * - clock at the bank boundary
     - within 30 ps
     - -4.1 to -1.8 ps at SS, -2.1 to +0.2 at TT, -1.1 to +1.3 at FF
     - within 5.1 ps
     - own check clock
   * - clock-path slew
     - measured at every corner and mode, each pin within its Liberty limit
     - at most 85.2 ps at SS, 56.3 at TT, 47.8 at FF, func and shift equal; least margin 162.7 ps (an SRAM clock pin, 227 ps limit)
     - not measured
     - own check clock-slew
   * - top's Liberty against flat timing
     - within 5 ps
     - within 3.6 ps (scan ports), 0.8 ps elsewhere
     - 
     - own check liberty-true
   * - hand-off constraints, standalone
     - within 1 ps of sign-off
     - 24 figures within 0.187 ps
     - within 0.74 ps
     - own check handoff-sdc on build/handoff_1.2
   * - testbench, mutants, coverage
     - 3.9, 0.97 and 1.5 records per cycle, latency at most 15; the limits' mutants and coverage
     - 4.0, 0.998 and 2.61 records per cycle, latency 11; mutants and coverage as the limits ask
     - the same
     - sign-off
   * - 48-bit counters on the netlist
     - 117 of 117 deposit reads
     - 117 of 117 on the 1.2 bank netlist
     - 117 of 117
     - ``make counters-deposit-netlist``
   * - power on the workload
     - 
     - bank 27.82 mW, top 128.0 mW with the banks
     - 
     - sign-off
   * - metal trial
     - SIGNOFF PASS at both levels, no cell added, removed or moved, no mask above M4 changed, a channel island used
     - PASS at both; bank +110.7 and +14.2 ps, top +62.4 and +14.3 ps; masks M1 to M4 and V1 to V3 changed, M5 and above kept; ``spare30_delay_0`` of a channel island used
     - 
     - sign-off of the trial configurations; ``make full-metal-trial``; ``make checks-full-metal-trial``
