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
