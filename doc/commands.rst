Commands
========

Every command is a target of the Makefile and runs from the checkout, with its products in ``build``. ``THREADS`` sets the threads of the layout steps (8 by default). The testbench runs are described in tb/README.rst and the project's own checks in checks/README.rst.

Test and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command, which ``.ci/run`` calls: testbench, coverage and mutants at both levels, the bank through global placement with equivalence and the floorplan check, early constraint checks at both levels, the testbench on the 1.1 sources, the counters proof and the deposit testbench, the compact bank through global placement with equivalence and the floorplan check, the early checks of both compact levels, the pin-order comparison, the early checks of both 2.1 and both 1.2 levels, the spare checks and the 1.2 utilization check on their good and failing cases, the reset-bypass bench with its mutant, the directed bench of 1.3 on its RTL with its bound case and its RTL mutants, for release 1.3 sign-off's bench, coverage and mutant checks of both configurations on the RTL, the bank through placement with equivalence and its floorplan check and the early checks of both levels, the bench of report order and APB cut-off on the RTL of 1.3, 3.0 and 1.4, on their sources without fixes/rtl.patch and on its mutants, and for release 3.0 the early checks of the placed bank and of the top on the placed bank's views, the bank's floorplan check, the scan-port case of the top's floorplan, the directed bench, the window cases failing on 1.3, the mutant cases, sign-off's bench, coverage and mutant checks of both configurations on the RTL, the reset-bypass bench with its mutant, the floorplan cases of the 3.0 bank and the proofs of its first-zero join and of the take mutant, and for release 1.4 sign-off's bench, coverage and mutant checks of both configurations on the RTL, the bank through placement with equivalence and its floorplan check, the early checks of both levels, and the power bench with its 1.3 case, its mutants and the unread-data runs. The steps run in lanes, up to ``CI_JOBS`` (6) at once, each with its log in ``build/ci_logs``. Every step runs, and the last line counts the steps passed and failed. ``make deep-bench`` is left to ``make signoff``, because sign-off's bench check in ``deep-signoff-mutants`` runs the same twelve runs with every window case.
   * - ``make signoff``
     - release 1.0 from a clean build to GDS, both ECOs, the compact derivative, releases 2.1 and 1.2 with their metal trials, releases 1.3, 3.0 and 1.4 by the whole flow, the PLL and hand-off views, the twenty sign-off runs with ``--record`` (``SIGNOFF_FLAGS=--release`` for a release run), the proof, the deposit testbench, the directed bench of 1.3, the bench of report order and APB cut-off on every product, the bump-source, pin-order and pin-table comparisons, the project's own checks on the 1.1, the compact, the 2.1, the 1.2, both merged trial, the 1.3 and the 3.0 layouts, and the 3.0 benches
   * - ``make model``
     - the Murphi models of the message protocol and the bank pipeline, the message model under both rules of the acknowledgment, where it must fail under that of release 1.2 and pass under that of release 1.3
   * - ``make counters-proof``, ``make counters-deposit``
     - the proof of the 48-bit counters unit, and the deposit testbench across the 2^32 and 2^48 wraps (with ``COUNTERS_BANK_NETLIST`` naming a bank netlist)
   * - ``make counters-proof-fails``, ``make counters-deposit-fails``, ``make counters-deposit-mutants``
     - the proof on its cut copies, the deposit testbench on the 1.0 RTL, and on the two counter mutants that no sign-off bench run reaches, each of which must fail
   * - ``make purge-faults``, ``make mutant-tests``
     - the bench against the twelve close-purge faults and the answered mutant survivor, each a patch in tests/cases
   * - ``make trace-2.1``, ``make reset-bypass-mutant``
     - the trace of 2.1's open points on its saved stages, and the bench that catches the top's reset-synchronizer mutant
   * - ``make reset-bypass-mutant-fails``, ``make check-clock-slew-fails``
     - the reset-bypass recipe on a comment-only patch, which it must fail, and the clock-path slew check on its failing cases

Releases 1.0 to 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make final-bank gds-top``
     - both levels of release 1.0 from the sources to GDS and views
   * - ``make eco-bank eco-top``
     - the ECOs of release 1.1 on the routed 1.0 layouts, into ``build/eco``, from the sources with the patches in eco/ applied to a copy
   * - ``make checks-eco``, ``make checks``
     - the project's own checks on the 1.1 layouts or on the 1.0 ones, and with ``make checks-fails`` each one failing on its bad input
   * - ``make gds-top-compact``
     - the compact derivative of release 2.0 at both levels, from synthesis of the 1.1 sources to GDS and views, in ``build/compact``
   * - ``make checks-compact``, ``make checks-fails-compact``
     - the project's own checks on the compact layouts with the compact targets, and each failing on its bad input
   * - ``make ir-floorplan-top-openroad``, ``make pin-order-compact``
     - the top's static drop at floorplan, and the compact pin tables against those of 1.1
   * - ``make gds-top-spares``, ``make metal-trial``
     - release 2.1 at both levels in ``build/spares``, and the metal-only trial on its routed layouts in ``build/metal`` with the mask comparison of each level
   * - ``make checks-2.1``, ``make checks-metal-trial``, ``make checks-spares``
     - the project's own checks on the 2.1 layouts and on the merged trial layout, and the spare checks alone; ``make checks-spares-fails`` runs the spare checks' failing cases
   * - ``make pin-tables-2.1``
     - the 2.1 pin tables against the 2.0 ones

Releases 1.2 and 1.3
--------------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make gds-top-full``, ``make full-metal-trial``
     - release 1.2 at both levels in ``build/full``, and its metal-only trial in ``build/full_metal`` with the mask comparison of each level, which fails where a mask above M4 changed
   * - ``make checks-1.2``, ``make checks-full-metal-trial``, ``make checks-fails-1.2``
     - the project's own checks, the clock-path slew and the spare checks with the region rule on the 1.2 layouts and on the merged 1.2 trial layout, and the failing cases of the 1.2 utilization check
   * - ``make pin-tables-1.2``
     - the 1.2 pin tables against the 1.1 ones, by order, layer and place along every edge
   * - ``make duplicate-ack-source``
     - the 1.3 sources in ``build/duplicate_ack/src``: the 1.2 sources with duplicate_ack/rtl.patch, duplicate_ack/bench.patch and fixes/rtl.patch
   * - ``make duplicate-ack``
     - release 1.3 at both levels in ``build/duplicate_ack`` by the whole flow with the 1.2 settings, to the merged top GDS (``place-bank-duplicate-ack``, ``final-bank-duplicate-ack`` and ``final-top-duplicate-ack`` stop on the way)
   * - ``make equiv-bank-duplicate-ack``, ``make check-floorplan-bank-duplicate-ack``, ``make early-bank-duplicate-ack``, ``make early-top-duplicate-ack-ci``
     - the placed 1.3 bank against its RTL, its floorplan check, and the early checks of the bank on its synthesis and of the top synthesized on the placed bank's views
   * - ``make duplicate-ack-signoff-function-bank``, ``make duplicate-ack-signoff-function-top``
     - sign-off's bench, coverage and mutant checks of both 1.3 configurations on the RTL
   * - ``make checks-1.3``
     - the project's own checks, the clock-path slew and the spare checks with the region rule on the 1.3 layouts
   * - ``make duplicate-ack-bench``, ``make duplicate-ack-bench-synth``, ``make duplicate-ack-bench-netlist``, ``make duplicate-ack-bench-1.2``
     - the directed bench of 1.3 on the 1.3 RTL, its synthesis and its final netlists, and on the 1.2 RTL and final netlists, where it must fail because its first case finds no acknowledgment word for the path duplicate
   * - ``make duplicate-ack-bench-bound-fails``, ``make duplicate-ack-bench-mutants``, ``make duplicate-ack-cost``, ``make counters-deposit-1.3``
     - the directed bench with its bound 40 cycles short, and on five RTL mutants, where it must fail; the 1.3 bench's workload without and with retransmitted records, with no target; the deposit testbench of the counters with its 1.3 patch on the 1.3 RTL and bank netlist
   * - ``make duplicate-ack-bench-mutants-fails``
     - the mutant recipe on a comment-only patch, which the bench passes, so the recipe must fail
   * - ``make pin-tables-1.3``, ``make picture-duplicate-ack``
     - the 1.3 pin tables against 1.2's and 1.1's, and the pictures of the 1.3 top and bank in runs/
   * - ``make report-cutoff-bench``, ``make report-cutoff-bench-1.3``, ``-3.0``, ``-1.4``
     - the bench of report order and APB cut-off (checks/report_cutoff_tb.sv) on the RTL of releases 1.3, 3.0 and 1.4
   * - ``make report-cutoff-bench-unfixed``, ``make report-cutoff-bench-uncut``
     - the same bench on the sources of the three products without fixes/rtl.patch (``make sources-unfixed``, in ``build/unfixed``), where it must fail with the word of case r1 held behind path 0 and the cut-off write of case c3 taken, and on 1.3 with ``apb_presetn`` held high, where the PLL and mailbox cases must fail
   * - ``make report-cutoff-bench-mutants``
     - the same bench on the report-order mutants of tests/cases/report_cutoff_mutants on the 1.3 sources, each of which must fail with the finding of its .expect file
   * - ``make report-cutoff-bench-unmended``, ``-1.3``, ``-3.0``, ``-1.4``
     - the same bench on each product's sources with tests/cases/report_hold_unmended.patch, which holds the row on the flag alone and masks the next report whatever its row, where it must fail with the finding of its .expect file
   * - ``make report-cutoff-bench-netlist``
     - the same bench on the synthesized 1.3 netlists and on the final netlists of 1.3, 3.0 and 1.4

Release 3.0
-----------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make deep-source``
     - the 3.0 sources in ``build/deep/src``: the 1.3 sources with deep/rtl.patch, and the bench with deep/bench.patch
   * - ``make deep-loop``
     - the X loop alone, the execute stage with its first-zero unit synthesized at 650 ps at SS and timed on its netlist before any placement
   * - ``make final-bank-deep``, ``make gds-top-deep``
     - the 3.0 bank, and then the top around four of them, by the whole flow in ``build/deep``
   * - ``make equiv-bank-deep``, ``make equiv-placed-bank-deep``
     - equivalence of the bank's first synthesis and of its placed netlist with the patched RTL
   * - ``make early-bank-deep``, ``make early-top-deep-ci``, ``make check-floorplan-bank-deep``
     - sign-off's early checks of the placed bank and of the top on the placed bank's views, and the bank's floorplan check
   * - ``make check-scan-ports-top-deep-fails``
     - the top's floorplan with the 1.2 chain settings on the 3.0 netlist, which must stop on the scan ports
   * - ``make ir-floorplan-bank-deep``, ``make ir-floorplan-top-deep``, ``make loop-slack-bank-deep``
     - the static drop at floorplan of each level, and the X loop's own worst slack on the final bank with its extracted wires at SS
   * - ``make checks-3.0``, ``make checks-fails-3.0``, ``make pin-tables-3.0``
     - the project's own checks on the merged 3.0 layout with its own targets and ``handoff-sdc`` on the 3.0 hand-off, the failing cases with the 3.0 targets, the hand-off cases and the scan port cases, and the 3.0 pin tables against doc/pins/deep
   * - ``make deep-bench``, ``make deep-bench-1.3-fails``
     - the twelve runs of the sign-off list and the window cases on the 3.0 RTL, and each window case alone on the 1.3 RTL, where it must fail with its finding
   * - ``make deep-bench-mutants``, ``make deep-bench-mutants-fails``
     - the bench on the RTL mutants of tests/cases/deep_mutants, each of which must fail, and the recipe on a comment-only patch, which it must fail
   * - ``make deep-directed-bench``, ``make deep-directed-bench-synth``, ``make deep-directed-bench-netlist``
     - the directed bench of 1.3 with the 3.0 patch on the 3.0 RTL, on the synthesized netlists and on the final netlists of both levels
   * - ``make deep-counters-deposit``, ``make deep-counters-deposit-netlist``
     - the deposit testbench on the 3.0 RTL and on the two counter mutants, and on the final 3.0 bank netlist with the top's 3.0 RTL
   * - ``make deep-signoff-mutants``
     - sign-off's bench, coverage and mutant checks of both 3.0 configurations on the RTL, each in a folder of its own
   * - ``make reset-bypass-3.0``, ``make reset-bypass-mutant-3.0``
     - the core reset synchronizer bench and its mutant on the 3.0 sources
   * - ``make check-floorplan-fails-deep``
     - the floorplan check on ten edits of the placed 3.0 bank's DEF, each of which must fail with its finding
   * - ``make deep-join-proof``, ``make deep-join-proof-fails``
     - the proof of the 3.0 first-zero unit against a plain 512-bit search, and the same proof on a wrong join, which must fail
   * - ``make deep-take-proof``, ``make deep-take-proof-fails``
     - the reader check and cone proof that ``u_input.take`` stuck at 1 changes nothing outside the op registers' cone, and both on their failing cases
   * - ``make deep-bench-netlist``, ``make deep-bench-netlist-1.3-fails``
     - the window cases of the 3.0 bench on the final 3.0 bank netlist and on the flat final top with its banks, and on the final 1.3 bank under the 3.0 top, where they must fail
   * - ``make handoff-3.0``, ``make handoff-views-deep``
     - the hand-off of release 3.0 in ``build/handoff_3.0``, building the layouts where they are out of date, or from the layouts as they stand
   * - ``make picture-deep``, ``make bump-sources-top-deep``
     - the pictures of the placed 3.0 bank and top and of the routed top in runs/, and the sources of the top's sign-off configuration from its floorplan's bumps

Release 1.4
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make low-power-source``
     - the 1.4 sources in ``build/low_power/src``: the 1.3 sources with low_power/rtl.patch, and the bench and the 1.3 directed bench with low_power/bench.patch
   * - ``make place-bank-low-power``, ``make final-bank-low-power``, ``make gds-top-low-power``
     - the 1.4 bank through placement or to its views, and then the top around four of them, by the whole flow in ``build/low_power`` on the 1.2 floorplans
   * - ``make equiv-bank-low-power``, ``make equiv-placed-bank-low-power``
     - equivalence of the first synthesis with the 1.4 RTL, and of the placed netlist with the first synthesis
   * - ``make early-bank-low-power``, ``make early-top-low-power-ci``, ``make check-floorplan-bank-low-power``
     - the early checks of the placed bank and of the top synthesized on the placed bank's views, and the bank's floorplan check
   * - ``make place-top-low-power-early``, ``make placed-paths-bank-low-power``, ``make placed-power-bank-low-power``
     - the top placed on the placed bank's views, the placed slack of the write enables, the read enable and the X loop beside 1.3's, and the placed bank's power with the steady-window activity beside 1.3's
   * - ``make ir-floorplan-bank-low-power``, ``make ir-floorplan-top-low-power``
     - the drops at floorplan at the sustained-load power that the plan expects with no read skipped
   * - ``make checks-1.4``
     - the project's own checks on the merged 1.4 layout with 1.2's targets, and the spare checks
   * - ``make low-power-power-bench``, ``make low-power-power-bench-1.3``, ``make low-power-power-bench-mutants``
     - the power bench on the 1.4 RTL, on the 1.3 RTL, where it must fail in the listed cases, and on the RTL mutants of tests/cases/low_power
   * - ``make low-power-bench-unread``, ``make low-power-bench-unread-fails``
     - the twelve locked bench runs with an SRAM model that returns random data from a port that was not read, on the 1.4 RTL and on a mutant that skips a read without forwarding
   * - ``make low-power-directed-bench``, ``-synth``, ``-netlist``
     - the 1.3 directed bench with the 1.4 ID on the 1.4 RTL, on the synthesized and on the final netlists
   * - ``make low-power-signoff-function-bank``, ``make low-power-signoff-function-top``
     - sign-off's bench, coverage and mutant checks of both 1.4 configurations on the RTL, each in a folder of its own
   * - ``make picture-low-power``, ``make bump-sources-top-low-power``
     - the pictures of the routed 1.4 top and bank in runs/, and the sources of the top's sign-off configuration from its floorplan's bumps
   * - ``signoff run signoff/rob_bank_duplicate_ack_sustained.toml --only power,ir,lvs``, then ``signoff run signoff/rob_top_duplicate_ack_sustained.toml --only power,ir``
     - the 1.3 layouts measured with the 1.4 power setting (the same with ``deep`` for 3.0); ``python3 flow/low_power/port_cycles.py build/signoff/NAME`` reads the power split and SRAM port cycles of a bank's run

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make handoff``, ``make handoff-1.0``
     - every hand-off view of release 1.1, of release 2.0, of release 2.1, of release 1.2 and of release 1.3 (or of 1.0) for both levels and the PLL, standalone constraints, the pin, moved-pin and island tables and a manifest that names the release, in ``build/handoff``, ``build/handoff_2.0``, ``build/handoff_2.1``, ``build/handoff_1.2`` and ``build/handoff_1.3`` (or ``build/handoff_1.0``)
   * - ``make handoff-1.3``
     - the hand-off of release 1.3 in ``build/handoff_1.3``, with the island tables

Sources of each build
---------------------

- eco/: the patches of release 1.1 and its ECO stages
- flow/compact/compact.mk, flow/rob_bank/compact.tcl and flow/rob_top/compact.tcl: the build of the compact derivative
- spares/rtl.patch, flow/spares/, flow/rob_bank/spares.tcl, flow/rob_top/spares.tcl and flow/common/spares.tcl: the build of release 2.1; metal/, flow/metal/ and flow/common/metal.tcl: the metal-only stage and its trial
- flow/full/, flow/rob_bank/full.tcl and flow/rob_top/full.tcl: the build of release 1.2 and its metal trial (metal/full/); flow/trace/: the trace of 2.1's open points
- duplicate_ack/, fixes/ and flow/duplicate_ack/: the build of release 1.3, with its RTL and bench patches; the gate-level patches duplicate_ack/rob_bank.eco and rob_top.eco of metal revision 0x03 and flow/duplicate_ack/metal_revision.mk, which ran them at commit 2a4efda, are outside the build
- deep/ and flow/deep/, flow/rob_bank/deep.tcl and flow/rob_top/deep.tcl: the build of release 3.0, with its RTL and bench patches
- low_power/, flow/low_power/ and flow/rob_top/low_power.tcl: the build of release 1.4, with its RTL and bench patches
