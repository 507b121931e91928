Release 1.0
===========

Release 1.0 is commit 767acc2. It was built from a fresh clone of that commit with ``build`` pointing at an empty folder, on 15 cores with ``THREADS=8``, in four steps run one after another by one script.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS at ``rob_bank`` (28 checks) and ``rob_top`` (30 checks), 0 of 12 own checks failed
     - 18 min 33 s
   * - ``make handoff``
     - 31 files in ``build/handoff``, listed in its ``MANIFEST``
     - 2 s, the views being already written by ``make signoff``
   * - ``signoff run signoff/rob_bank.toml --release``
     - SIGNOFF PASS
     - 4 min 53 s
   * - ``signoff run signoff/rob_top.toml --release``
     - SIGNOFF PASS
     - 7 min 10 s

The release runs end::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults

Nothing was open: ``signoff/pending`` is empty, and the ``record`` check found every main figure within 2% of runs/signoff.csv (22 of 22 at the top). The figures equal those of the run of 1ca4785 in runs/closure.rst: setup +29.7 ps and +67.3 ps at SS, hold +12.8 ps and +13.5 ps at FF, IR drop 0.24% and 1.08%. The final DEFs and netlists of both levels are byte for byte those of that run. The GDS files differ from it only in the dates of their library and structure header records.

Hand-off files
--------------

The manifest lists ``pins/rob_bank_east.rst``, ``pins/rob_top_east.rst``, ``pins/rob_top_north.rst``, ``pins/rob_top_south.rst``, ``pins/rob_top_west.rst``, ``rob_bank/rob_bank.gds``, ``rob_bank/rob_bank.lef``, ``rob_bank/rob_bank.logic.v``, ``rob_bank/rob_bank.sdc``, ``rob_bank/rob_bank.spef``, ``rob_bank/rob_bank.v``, ``rob_bank/rob_bank_ff.lib``, ``rob_bank/rob_bank_ss.lib``, ``rob_bank/rob_bank_tt.lib``, ``rob_pll/rob_pll.lef``, ``rob_pll/rob_pll_ff.lib``, ``rob_pll/rob_pll_model.v``, ``rob_pll/rob_pll_ss.lib``, ``rob_pll/rob_pll_tt.lib``, ``rob_top/rob_top.common.sdc``, ``rob_top/rob_top.func.sdc``, ``rob_top/rob_top.gds``, ``rob_top/rob_top.lef``, ``rob_top/rob_top.logic.v``, ``rob_top/rob_top.shift.sdc``, ``rob_top/rob_top.spef``, ``rob_top/rob_top.v``, ``rob_top/rob_top.view.sdc``, ``rob_top/rob_top_ff.lib``, ``rob_top/rob_top_ss.lib``, ``rob_top/rob_top_tt.lib``. The PLL's files are marked as data-sheet estimates. The GDS files and netlists are these.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - SHA-256
   * - ``rob_bank/rob_bank.gds``
     - GDS
     - ``f53f260cc02aa4213efa3b2f8bcf4e1953af32805b61f9dacd57f5c06d4f5c5d``
   * - ``rob_bank/rob_bank.logic.v``
     - netlist without fill, tap and decap cells
     - ``ed83a96ffad35d2fe2f210ebedb155654c5be92d23361a3069aec50550ce0c16``
   * - ``rob_bank/rob_bank.v``
     - netlist
     - ``d4951ab9fd4a2ca13abe8133c14a4013c9ed8ad900d440f94d7725e176336ffd``
   * - ``rob_top/rob_top.gds``
     - GDS
     - ``1ca3ac2c68a08b03f6339d6e71582e2d9b8bb1b5ea1139aaff48e56d1ab301d9``
   * - ``rob_top/rob_top.logic.v``
     - netlist without fill, tap and decap cells
     - ``247b88ddb1a14e2f0a22d3cae8b90a0b9583c646b9fb5208eb6c3c3d61b3592e``
   * - ``rob_top/rob_top.v``
     - netlist
     - ``839225d4b619c5fc613ca1f0d9037fcb1ae79b76923d444909fb41c7e0cb6d1e``

Not run
-------

- ``faults`` has nothing to judge, because no ``[[fault]]`` is listed. The project's own faults run as ``make checks-fails``, ``make purge-faults`` and ``make mutant-tests``, which passed on the build of 1ca4785 and were not repeated on this one.
- ``antenna`` is not applicable, because the kit has no antenna rules, and ``frozen``, because no ECO configuration freezes a database.
- ``make ci`` was run on commit 767acc2 in a separate clean clone with an empty home folder (5 passed, 0 failed).
- Timing and power through the SRAMs rest on the kit's typical-only views, and the PLL's views are data-sheet estimates.
