Supply drop of the compact top at floorplan
===========================================

The compact top's bump map was judged by its static drop at floorplan, before the outline was fixed. The 1.1 bump map puts a net's columns 50 um apart, and on the 234.924 um compact die its east VSS column falls off the die. The compact map puts five columns of each net 46.98 um apart. Both maps were analyzed on the same compact floorplan, and the 1.1 top's own floorplan was analyzed for comparison with its sign-off run. The runs were made on commit a435277 with flow/rob_top/floorplan_ir.tcl and flow/rob_top/ir.mk as they are committed with this record.

Bump maps
---------

Each bump is 16 um square, and rows are 50 um apart from y = 25 um. No VDD or VSS bump stands over the PLL keep-out, and the PLL pair has a 6 um bump each over its own supply pins. A feed point is the centre of a strap of the bump's net under the pad, as pdn.tcl writes them to reports/bumps.csv.

.. list-table::
   :header-rows: 1

   * - map
     - die (um)
     - VDD bumps
     - VSS bumps
     - feed points VDD, VSS
   * - compact, 46.98 um columns
     - 234.924 x 244.440
     - 24
     - 24
     - 34, 48
   * - 1.1, 50 um columns, on the compact die
     - 234.924 x 244.440
     - 24
     - 19
     - 38, 28
   * - 1.1 top
     - 255.656 x 244.440
     - 24
     - 24
     - 38, 38

The floorplan with the 1.1 map on the compact die was made in a build folder of its own, from a settings file that sources flow/rob_top/compact.tcl and then sets ``bump_column_pitch 50.0``::

    make floorplan-top THREADS=4 TOP=build/ir/top_1.1_bumps TOP_SYNTH_RTL='$(ECO_TOP_RTL)' \
        TOP_EXTRA_SETTINGS=build/ir/bumps_50.tcl ROB_BANK_LEF=build/compact/rob_bank/rob_bank.floorplan.lef \
        ROB_BANK_LIB_SS=build/eco/rob_bank/final/rob_bank_ss.lib ROB_BANK_LIB_TT=build/eco/rob_bank/final/rob_bank_tt.lib \
        ROB_BANK_LIB_FF=build/eco/rob_bank/final/rob_bank_ff.lib

Its netlist is identical to that of the trial compact floorplan (build/compact/try_top), whose stamps name the same sources and bank views.

Power
-----

Each part draws the power of the 1.1 sign-off runs at the typical corner, because the compact levels have no sign-off run yet.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - taken from
   * - four banks
     - 110.986 (27.746 each)
     - ``power_mw`` of the 1.1 bank's sign-off run
   * - four queue SRAMs
     - 9.645
     - the 1.1 top's run, per instance on the workload (0.692, 0.693, 0.130 and 0.130), plus the 2 mW per SRAM of ``macro_mw`` in the 1.1 top's configuration
   * - the top's own cells
     - 3.875
     - the other instances of the 1.1 top's run, spread evenly over the floorplan's tap cells (6,792 on the compact die, 6,845 on the 1.1 top)
   * - PLL, on VDD_PLL and VSS_PLL
     - 3.002
     - the 1.1 top's run

VDD and VSS each carry 124.5 mW, which is what the 1.1 top's sign-off run charged VDD. The supply is 0.7 V. Each feed point is a 2 um source square on M9. setRC.tcl gives no resistance for M8, M9 and V9, so the upper metals take M7's sheet resistance and V9 takes V8's. The drop of a net is its worst instance pin, and the limit is the top's share of 1.5%, which also holds for the PLL rails.

Drops
-----

Each floorplan was analyzed by the same session in OpenROAD (``make ir-floorplan-top-openroad``) and in the router (``make ir-floorplan-top``), for example on the trial compact floorplan::

    make -f Makefile -f flow/rob_top/ir.mk ir-floorplan-top ir-floorplan-top-openroad THREADS=4 \
        TOP=build/compact/try_top ROB_BANK_LEF=build/compact/rob_bank/rob_bank.floorplan.lef IR_OUT=build/ir/compact

    ir VDD 34 feed points, worst drop 7.27 mV (1.038% of 0.70 V) at u_bank3, limit 1.5%
    ir VSS 48 feed points, worst drop 5.82 mV (0.832% of 0.70 V) at u_bank0, limit 1.5%
    ir VDD_PLL 1 feed points, worst drop 1.15 mV (0.165% of 0.70 V) at u_pll, limit 1.5%
    ir VSS_PLL 1 feed points, worst drop 0.30 mV (0.043% of 0.70 V) at u_pll, limit 1.5%

The other runs named their own ``TOP``, ``ROB_BANK_LEF`` and ``IR_OUT``, and the 1.1 top kept the default bank LEF of release 1.0 (build/rob_bank/final/rob_bank.lef). The floorplan of the compact build (build/compact/rob_top) stands on the bank's final views, whose LEF blocks M1 to M6 over the whole bank, so its DEF has 1,575 fewer M5 and 1,643 fewer M6 wires and vias than that of the trial floorplan, which was made on the bank's floorplan LEF. The 1.1 top was run against ``signoff/rob_top.limits.toml``, whose share is the same.

.. list-table::
   :header-rows: 1

   * - floorplan
     - VDD, OpenROAD
     - VSS, OpenROAD
     - VDD, router
     - VSS, router
   * - compact map, trial floorplan
     - 7.27 mV (1.04%)
     - 5.82 mV (0.83%)
     - 4.19 mV (0.60%)
     - 3.36 mV (0.48%)
   * - compact map, floorplan of the compact build
     - 7.71 mV (1.10%)
     - 6.13 mV (0.88%)
     - 4.23 mV (0.60%)
     - 3.36 mV (0.48%)
   * - 1.1 map on the compact die
     - 7.09 mV (1.01%)
     - 7.03 mV (1.00%)
     - 3.92 mV (0.56%)
     - 4.08 mV (0.58%)
   * - 1.1 top
     - 8.20 mV (1.17%)
     - 7.49 mV (1.07%)
     - 4.52 mV (0.65%)
     - 3.65 mV (0.52%)
   * - 1.1 top, sign-off run on the final layout
     - 7.60 mV (1.09%)
     - 7.17 mV (1.02%)
     -
     -

Every floorplan gives 1.15 mV (0.17%) on VDD_PLL and 0.30 mV (0.04%) on VSS_PLL in OpenROAD, as did the 1.1 sign-off run, and 3.42 and 3.03 mV in the router. The compact map meets the 1.5% share on every net, with 0.40% left on VDD of the compact build's floorplan. Against the 1.1 map on the same die it lowers the VSS drop by 17%, from 7.03 to 5.82 mV, and raises the VDD drop by 3%, because its east VDD column moves from x = 212.5 to 199.7 um. The 1.1 bank's own drop at sign-off was 0.24%, so the sum with the compact build's 1.10% would be 1.34% of the 2% allowed.

The two solvers disagree
------------------------

On the same floorplan, with the same powers and sources, the router's solver reads 49% to 58% of OpenROAD's drop on VDD and VSS, and three to ten times its drop on the PLL rails. On the 1.1 top, OpenROAD at floorplan reads within 8% of the sign-off run on the final layout, and the same on the PLL rails, while the router reads 4.52 and 3.65 mV against 7.60 and 7.17 mV. Sign-off solves in OpenROAD. The router gave the same figures on the final 1.1 database as on its floorplan, and again on the floorplan's DEF read without libraries and with the layer resistances written out by hand, so neither the grid, the libraries nor the resistances explain the gap. Its cause was not found. The session therefore reads the floorplan as DEF, which both tools can read, and the bump map is judged by the OpenROAD rule. The router's rule is kept for comparison, and a pass of it alone means little.

Failing inputs
--------------

The check was run on three bad inputs, each of which fails the session with an error and the rule with a non-zero exit:

- A copy of the compact top's limits with ``ir_drop_pct = 0.5``: ``drop over 0.5% of the supply: VDD 1.038%, VSS 0.832%`` in OpenROAD, and ``VDD 0.598%`` in the router.
- The trial floorplan's bumps.csv cut to its first VDD and VSS feed points and the PLL pair: ``drop over 1.5% of the supply: VDD 38.859%, VSS 22.436%`` in OpenROAD, and ``VDD 31.624%, VSS 27.625%`` in the router.
- A floorplan folder that does not exist, in the router only: ``[ERROR ORD-0003] build/ir/no_such_top/2_floorplan.def does not exist.``

These inputs were made by hand in the build folder. No case in tests/cases holds them, so no make target repeats them.

Sources of the sign-off configurations
--------------------------------------

flow/rob_top/bump_sources.py writes the ``sources.VDD``, ``sources.VSS``, ``sources.VDD_PLL`` and ``sources.VSS_PLL`` lines of a configuration's ``[power]`` table from a bumps.csv (``make bump-sources-top``), and with ``--check`` fails where the lines of a configuration differ (``make bump-sources-check CONFIG=...``). On build/rob_top/reports/bumps.csv it writes exactly the four lines of ``signoff/rob_top.toml`` and ``signoff/rob_top_counters48.toml``. ``signoff/rob_top_compact.toml`` matches the bumps.csv of both compact floorplans, which are identical. The check failed, with exit code 1, on a copy of that configuration with one VSS feed point moved from y = 25.0 to 26.0 um, on a copy without the ``sources.VSS_PLL`` line, and on ``signoff/rob_top.toml`` against the compact bumps (4 of 4 nets differ). A bumps.csv with a broken line and a missing file end with exit code 2.

Not modelled
------------

- The power is that of the 1.1 levels. The compact bank's own run and the compact top's workload power may differ.
- The top's cells are spread evenly over the tap cells, while the layout puts most of them in the spine.
- The bank's internal grid is left to the bank's own 0.5% share. The pads and the package have no resistance, and each feed point is fed over a 2 um square rather than the 16 um pad, which errs high.
- Only the static drop at the typical corner was run. Dynamic drop and current density were not checked.
