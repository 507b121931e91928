Releases
========

The repository holds seven released products, each rebuilt by ``make signoff`` from its commit. Release 1.3 is the current product in the specification's outline, and release 3.0 the deep-window derivative.

.. list-table::
   :header-rows: 1

   * - release
     - product
     - commit
     - sign-off configurations
     - record
   * - 1.0
     - the reorder buffer, 32-bit counters
     - 767acc2
     - ``rob_bank``, ``rob_top``
     - runs/release.rst
   * - 1.1
     - 48-bit counters and ``ID`` 0x524F4202, as ECOs on the routed 1.0 layouts
     - 7c3a54b
     - ``rob_bank_counters48``, ``rob_top_counters48``
     - runs/release_1.1.rst
   * - 2.0
     - the compact derivative: release 1.1's function in a bank of at most 8,400 um2 and a top of at most 58,000 um2, built by the whole flow
     - 167094b
     - ``rob_bank_compact``, ``rob_top_compact``
     - runs/release_2.0.rst
   * - 2.1
     - the compact product with spare islands, a metal-programmable revision byte and a metal-only ECO stage, with a signed-off metal trial
     - b4a5f2e
     - ``rob_bank_spares``, ``rob_top_spares``; trial ``rob_bank_metal_trial``, ``rob_top_metal_trial``
     - runs/release_2.1.rst
   * - 1.2
     - the full-size product: release 2.1's function, spare islands, revision byte and metal-only stage in the specification's outline, every channel at most 12 um, with a signed-off metal trial
     - c888614
     - ``rob_bank_full``, ``rob_top_full``; trial ``rob_bank_full_metal_trial``, ``rob_top_full_metal_trial``
     - runs/release_1.2.rst
   * - 1.3
     - path duplicates acknowledged, as a metal-only fix of the routed 1.2 layouts, ``ID`` 0x524F4203, signed off at both levels
     - de19ce5
     - ``rob_bank_duplicate_ack``, ``rob_top_duplicate_ack``
     - runs/release_1.3.rst
   * - 3.0
     - the deep-window derivative: a window of 512 segments, eleven SRAMs a bank, ``ID`` 0x524F4401 and ``WINDOW``, built by the whole flow in outlines of its own, with its own hand-off
     - 09cde94
     - ``rob_bank_deep``, ``rob_top_deep``
     - runs/release_3.0.rst, runs/deep.rst

Each release record gives the release run, and those from 1.1 on also the product's targets against its measured figures. runs/deep.rst gives the runs of 3.0 before its release.

From commit ab1885d, releases 1.3 and 3.0 take fixes/rtl.patch, which makes reports take the pending paths of a connection in turn and takes an APB write only where ``apb_pready`` is high, and their layouts were made again: 1.3 by the whole flow with the 1.2 settings instead of the metal revision, and 3.0 by its own flow. Both levels of each signed off (runs/respin.rst). From commit eedeef9 a row is held for the next report only while a path above the answered one is pending, and the three products were laid out and signed off again (runs/report_hold.rst). From commit d89f58a the hand-offs of every product write the timing views of both levels with the gate inputs one by one, as sign-off's timer takes them, and no layout changed (runs/timing_views.rst). Neither 1.3 nor 3.0 has had a release run in this form. ``make signoff`` at a later commit rebuilds these layouts, and the released ones are rebuilt from the commits in the table.

Release 1.4, power at sustained load (``rob_bank_low_power``, ``rob_top_low_power``, ``ID`` 0x524F4204), is being built as the replacement of 1.3 and is not released. Both levels signed off on their first layouts and the RTL is frozen (runs/low_power.rst); it takes fixes/rtl.patch with the 1.3 sources and was laid out again with it (runs/respin.rst, runs/report_hold.rst). The configurations ``rob_bank_duplicate_ack_sustained``, ``rob_top_duplicate_ack_sustained``, ``rob_bank_deep_sustained`` and ``rob_top_deep_sustained`` measure the 1.3 and 3.0 layouts of the build at sustained load and are no products; runs/low_power.rst gives them for the layouts of commit 2a4efda.
