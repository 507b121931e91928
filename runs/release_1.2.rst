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
