Release 1.1
===========

Release 1.1 is commit 7c3a54b. It was built from a fresh clone of that commit with ``build`` pointing at an empty folder, on 15 cores with ``THREADS=8``, in six steps run one after another by one script, which took 69 min 44 s in all.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS at ``rob_bank`` (28 checks), ``rob_top`` (30), ``rob_bank_counters48`` (29) and ``rob_top_counters48`` (31); the proof and its failing case, the deposit testbench on the RTL, the synthesis and the ECO netlist, its 1.0 and mutant cases, and 0 of 13 own checks failed on the 1.1 layouts
     - 39 min 5 s
   * - ``make handoff``
     - 38 files of release 1.1 in ``build/handoff``, listed in its ``MANIFEST``
     - 3 s, the views being already written by ``make signoff``
   * - ``signoff run signoff/rob_bank.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21
     - 6 min 16 s
   * - ``signoff run signoff/rob_top.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22
     - 8 min 8 s
   * - ``signoff run signoff/rob_bank_counters48.toml --release``
     - SIGNOFF PASS, ``record`` 21 of 21, ``frozen`` and ``equiv`` passed
     - 6 min 54 s
   * - ``signoff run signoff/rob_top_counters48.toml --release``
     - SIGNOFF PASS, ``record`` 22 of 22, ``frozen``, ``equiv`` and ``levels`` passed
     - 9 min 19 s

The release runs end::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_counters48: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_counters48: 32 passed; not applicable: antenna, faults

Nothing was open: ``signoff/pending`` is empty, and the ``record`` check found every main figure within 2% of runs/signoff.csv. ``make signoff`` wrote the same rows into runs/signoff.csv as the runs of the same layouts before it (runs/eco_1.1.rst), so the file of the commit was left unchanged. The figures of the four levels are those that runs/eco_1.1.rst gives, and the 1.1 DEFs and netlists are byte for byte those of that build.

Release 1.0 rebuilt
-------------------

The 1.0 layouts that ``make signoff`` rebuilt on the way are those of release 1.0: their DEFs equal those of the release build of 767acc2, and their netlists have the SHA-256 that runs/release.rst gives (``rob_bank.v`` d4951ab9..., ``rob_bank.logic.v`` ed83a96f..., ``rob_top.v`` 839225d4..., ``rob_top.logic.v`` 247b88dd...). ``rob_bank`` and ``rob_top`` passed on them again, with the same figures as in 1.0.

Hand-off files
--------------

The manifest names release 1.1 and commit 7c3a54b on every row. It lists the pin tables of both levels (``pins/rob_bank_east.rst``, ``pins/rob_top_{east,north,south,west}.rst``), for each level its GDS, abstract LEF, Liberty at SS, TT and FF, netlist with and without physical cells, SPEF, and standalone constraints for ``func`` and ``shift`` at SS, TT and FF, and the PLL's LEF, Liberty and model, which are marked as data-sheet estimates. The GDS files and netlists are these.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - SHA-256
   * - ``rob_bank/rob_bank.gds``
     - GDS
     - ``e27c0a7d3b56a294d21cd065f86fe2a8e0a7a7711ec853825dad489eb162d408``
   * - ``rob_bank/rob_bank.logic.v``
     - netlist without fill, tap and decap cells
     - ``5b2ff3ad63ba02fb395a9e09e9fb107b34d7cb6a053203bb5d9797e2ae11f1a1``
   * - ``rob_bank/rob_bank.v``
     - netlist
     - ``6978c6194aeeb938e92ebe8f7c1f7446e9b76529b2b1a3f7e3540b6f80949cf6``
   * - ``rob_top/rob_top.gds``
     - GDS
     - ``e322ba0133d838b494a918eb62c3677211bf0683ab58e5da0c2fffa388188f2e``
   * - ``rob_top/rob_top.logic.v``
     - netlist without fill, tap and decap cells
     - ``bb1c178d0f4bb0b84700fa5279c27dbeff56ffa6003f961d0de6643b8e224c5f``
   * - ``rob_top/rob_top.v``
     - netlist
     - ``60a9d5494183b595622365a1b223fd12667caff8e67dcd5609f580572ae53997``

``make handoff-1.0`` then wrote the hand-off of release 1.0 from the same build into ``build/handoff_1.0``, 38 files whose manifest names release 1.0, with the 1.0 netlists above.

The pictures runs/layout.png (``make picture-eco``) and runs/eco_bank.png (``make picture-eco-bank``, the ECO's cells in red among the counters' low halves in green) were drawn from this build.

Not run
-------

- ``faults`` has nothing to judge, because no ``[[fault]]`` is listed. The project's own failing cases run as ``make checks-fails``, ``make counters-proof-fails``, ``make counters-deposit-fails`` and ``make counters-deposit-mutants``. ``make checks-fails`` passed on this build's 1.1 layouts after the release runs (the 11 cases and the two keep-out cases each failed as expected). ``make purge-faults`` and ``make mutant-tests`` run on the 1.0 RTL and were not repeated.
- ``antenna`` is not applicable, because the kit has no antenna rules.
- ``make ci`` was run on commit b926750, the parent of 7c3a54b with the same CI steps, in a clean clone with an empty home folder (12 passed, 0 failed, 7 min 38 s), and again on 1c4f13a after the release records (12 passed, 7 min 6 s).
- Timing and power through the SRAMs rest on the kit's typical-only views, and the PLL's views are data-sheet estimates.

Targets against measured figures
--------------------------------

.. image:: layout.png
   :width: 480

The picture is the routed top of release 1.1 with the bank layouts in place, drawn by ``make picture-eco`` from the release run: the four banks about the vertical spine with their SRAMs (blue) and cell density, the queue SRAMs (green) in the middle of the spine and the PLL (orange) with its keep-out at its south end.

Release 1.1 is commit 7c3a54b. It widens every bank counter to 48 bits and reads ``ID`` as 0x524F4202, made as ECOs on the routed layouts of release 1.0 (commit 767acc2), which the build still makes byte for byte (runs/eco_1.1.rst). From a fresh clone of 7c3a54b with an empty build folder, ``make signoff``, ``make handoff`` and ``signoff run --release`` on ``rob_bank``, ``rob_top``, ``rob_bank_counters48`` and ``rob_top_counters48`` all passed with nothing open.

That ``make signoff`` rebuilt release 1.0 to GDS, applied the bank's and the top's ECO, and gave SIGNOFF PASS at all four levels: ``rob_bank`` (28 checks) and ``rob_top`` (30) on the 1.0 layouts, and ``rob_bank_counters48`` (29, with ``frozen`` and ``equiv``) and ``rob_top_counters48`` (31, with ``frozen``, ``equiv`` and ``levels`` on the ECO bank's run) on the 1.1 layouts. The proof of the counters unit, the deposit testbench and all 13 of the project's own checks passed on the 1.1 layouts. Release 1.0 is rebuilt by ``make final-bank gds-top`` and shipped by ``make handoff-1.0``, and ``signoff/rob_bank.toml`` and ``signoff/rob_top.toml`` sign it off.

Every figure in the table of this section is of release 1.1 and comes from that run: the sign-off runs ``build/signoff/rob_bank_counters48`` and ``build/signoff/rob_top_counters48`` (recorded in runs/signoff.csv), its ``make checks-eco``, or the bench runs that the sign-off runs contain.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core clock at SS 0.63 V 100 C, setup slack
     - 800 MHz, 0 ps or more
     - bank +28.8 ps, top +67.4 ps, flat +28.7 ps
     - sign-off; ``make checks-eco`` (flat-timing)
   * - hold slack at FF
     - 0 ps or more
     - bank +9.1 ps, top +13.5 ps, flat +10.0 ps
     - sign-off; ``make checks-eco`` (flat-timing)
   * - modes
     - func and shift
     - both timed at SS, TT and FF, no negative slack
     - sign-off
   * - ECO of the bank
     - no 1.0 cell moved or removed; ports, pins, pin order and outline kept; cells added from the patch's own count
     - 706 cells added (goal at most 720), 0 moved, removed or resized, 1,197 nets routed again
     - sign-off (frozen, goals)
   * - ECO of the top
     - as the bank, and the clock tree kept
     - 8 cells added (goal at most 10), 0 moved, removed or resized, only the 24 nets that the patch touched routed again
     - sign-off (frozen, goals)
   * - equivalence of each ECO netlist with the patched RTL
     - proved
     - both levels, every register and output
     - sign-off (equiv, rtl)
   * - 48-bit counters, bits 32 to 47
     - next and read values proved; wraps at 2^32 and 2^48 read correctly
     - proof passes (k-induction and PDR on Z3); 117 of 117 deposit reads on the RTL, its synthesis and the ECO netlist; the 1.0 RTL fails 56
     - ``make counters-proof``, ``make counters-deposit``
   * - hand-off constraints, standalone
     - worst setup and hold within 1 ps of sign-off, every level, mode and corner
     - 24 figures within 0.74 ps
     - ``make checks-eco`` (handoff-sdc)
   * - PLL pins timed in both modes
     - every pin
     - all 13 in func and shift at SS and FF
     - ``make checks-eco`` (pll-pins)
   * - scan chains
     - at most 400 flops, one domain
     - bank 16 of 332 to 365, top 75 of 175 to 365, with the 16 PLL control registers kept off
     - ``make checks-eco`` (scan-chains, scan-shift)
   * - bank utilization at the start
     - 56%
     - 56.2% (die 90.8 x 104.2 um, the 1.0 floorplan)
     - ``make checks-eco`` (utilization)
   * - outlines
     - bank 9,466.0 to 9,466.2 um2, top at most 62,493 um2
     - bank 9,466.1 um2, top 62,492.6 um2
     - sign-off (goals)
   * - top aspect ratio
     - at most 1.3
     - 1.05 (255.7 x 244.4 um)
     - sign-off
   * - channels
     - at most 12 um
     - 12.0 um (edge), 11.98 um (middle)
     - runs/top_layout.rst
   * - SLVT cells
     - at most 35% per level
     - bank 2.0%, top 4.1%
     - ``make checks-eco`` (slvt)
   * - static IR drop, 2 mW per SRAM at least, 3 mW PLL
     - bank 0.5%, top 1.5%, 2% summed, PLL rail 1.5%
     - bank 0.24%, top 1.09%, 1.32% summed, PLL rail 0.165%
     - sign-off; ``make checks-eco`` (pll-ir)
   * - PLL keep-out
     - no foreign cell or wire
     - clean
     - ``make checks-eco`` (keepout)
   * - clock at the bank boundary
     - within 30 ps
     - -5.1 to -0.9 ps at SS, -2.5 to +1.0 ps at TT, -1.3 to +2.0 ps at FF
     - ``make checks-eco`` (clock)
   * - top's Liberty against flat timing
     - within 5 ps
     - within 3.9 ps (scan ports), 0.8 ps elsewhere
     - ``make checks-eco`` (liberty-true)
   * - records per cycle, lanes on four banks
     - at least 3.9
     - 4.0
     - bench ``workload``
   * - records per cycle, one connection
     - at least 0.97
     - 0.998
     - bench ``single``
   * - records per cycle, random lanes
     - at least 1.5
     - 2.61
     - bench ``random``
   * - latency, ingress to completion
     - at most 15 cycles
     - 11
     - bench ``workload``
   * - coverage, lines and branches
     - 90%
     - bank 100% and 99.4%, top 100% and 99.7%
     - sign-off
   * - mutants caught, all and control
     - 85% and 70%
     - bank 96.7% and 95.0%, top 96.7% and 100%
     - sign-off
   * - DRC, router violations, LVS
     - none
     - none at either level
     - sign-off
   * - cells
     - bank 22,000, top 14,000, about 102,000 in all
     - bank 20,680, top 7,258 at synthesis, 89,978 in all with 33 macros
     - sign-off
