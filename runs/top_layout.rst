Top layout on the bank's final views
====================================

The run was made on the layout scripts of commit 133c511. The top was taken from synthesis to GDS on the bank's published views (``build/rob_bank/final/rob_bank.lef`` and ``rob_bank_{ss,tt,ff}.lib``, outline 90.828 x 104.220 um, and ``build/rob_bank/6_final.gds``). The die is 255.656 x 244.440 um. The stages are ``make final-top gds-top image-top check-keepout-top flat-timing-top`` with ``LAYOUT_SETTINGS`` naming the router settings file described below.

Detailed routing
----------------

The first route on the final bank abstract stopped with 518 violations, and after the scan pins were moved with 523. The bank abstract blocks M1 to M6 over the whole bank, so the top can no longer route over the banks below M7. The global route showed the crowding at the east gap beside the PLL keep-out first::

    [INFO GRT-9011] Tightest area (150.5, 33.1) (152.8, 35.3) um: 107% of what detailed routing can fill

The gap between the keep-out and the south-east bank is about 1.4 um wide, and the 64 scan pins of banks 2 and 3 east of the keep-out had to climb through it. Every scan pin now sits west of the spine. The violations then gathered at the mouth of the middle channel, beside the lane fences, where the route repair had added buffers against crosstalk on every net into or over a bank::

    [INFO RSZ-9972] Found 3961 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 4190 buffers in 4052 nets.
    [INFO DRT-0199]   Number of violations = 523.

No limit of the specification asks for those buffers, so the router's crosstalk cures are turned off in the tool settings file. The route repair then inserts one buffer, and the route closes with no violation.

Shift hold and the ECO
----------------------

With shift timed as a second mode from clock tree synthesis on, one input port path missed hold at FF after extraction (ing_data[170] to u_lane1.spare_word[42], -1.24 ps), although the route repair had left 15 ps on its estimate. A scripted ECO on the routed database repairs setup and hold on extracted wires with a 5 ps hold margin, reroutes the nets whose pins changed, and closes with no violation.

Static test inputs
------------------

The first sign-off run failed ``electrical`` with 28 pins over the 0.32 ns slew limit (worst ``scan_en_tree1808/A``, 0.348 ns, in both modes at SS). Case analysis hides the slew on the scan_en and test_mode trees from the flow's own reports, so the repairs had shrunk and rebuffered them. Each tree now has a BUFx12f root at its port, BUFx6f cells below it, and keeps its cells and nets. The final stage reports slew and load once more with both inputs free, and fails on any violation. That report failed once, on the layout before the root buffers (11 pins over, worst 0.335 ns at ``test_mode_tree1924/A``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations
     - 523
     - 0
   * - route repair buffers
     - 4,190
     - 1
   * - shift hold at FF, extracted
     - -1.24 ps
     - 12.1 ps
   * - slew on the test input trees, SS
     - 0.348 ns
     - within 0.32 ns

The sign-off run ``build/signoff/rob_top_layout`` (``--only timing,layout``) gave these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - 111.0
     - 338.6
     - 416.3
     - 685.8
   * - hold slack (ps)
     - 43.4
     - 12.1
     - 43.4
     - 12.1

Core clock skew was 19.8 ps and port skew 12.2 ps. The die is 62,493 um2 at 67.9% utilization with 10,969 placed cells (1,625 um2) and 205,389 um of signal wire. The run failed ``grid`` (fed/VDD, fed/VSS) and ``ir`` (drop/VDD, drop/VSS), because the configuration gives no supply sources. With the bump feed points of ``build/rob_top/reports/bumps.csv`` as ``power.sources``, in a copy of the configuration (``build/signoff/rob_top_ir``), grid, power and ir passed with 0.42% of drop. That figure leaves out the banks' power, which their timing views do not state.

Flat timing of both levels (``make flat-timing-top``, each level's final netlist and SPEF, one mode and corner a session):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - 22.6
     - 41.2
   * - func FF
     - 332.7
     - 13.0
   * - shift SS
     - 385.1
     - 41.2
   * - shift FF
     - 676.6
     - 13.0

The flat check fails when any slack is negative. It failed once on a bank SPEF cut short (STA-1670) and once on one with every capacitance ten times larger (func SS setup -5,784 ps). The worst flat setup path lies inside a bank (``u_bank1/u_pending.row_pending_late[65]`` to ``u_pending.candidate_row[2]``), and the worst flat hold too (``u_bank1/u_acknowledge_buffer``).

Not checked
-----------

DRC and LVS of the merged GDS were not run, nor any logic check. The bank's views were the ones published at the time of the run, and the flat analysis read the bank's ``6_final.logic.v`` and ``6_final.spef`` of the same run. In flat timing, the port budgets count from the mean arrival over the registers of both levels, not of the top alone.
