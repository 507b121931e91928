Open points of release 2.1 traced on its layouts
================================================

Release 2.1 left three figures unexplained: the bank's setup slack, the top's clock skew and the routed slew of the ``scan_en`` trees. Each was traced on the saved stages of builds build/compact (release 2.0) and build/spares (release 2.1), which were read and not changed. ``make trace-2.1`` (flow/trace/trace.mk) runs every session on a copy of a stage in build/trace and writes its reports there. The run behind the figures below took 25 sessions at four threads in 56 s. Sign-off figures are read from the timing tables of the runs ``build/signoff/rob_bank_compact``, ``rob_bank_spares``, ``rob_top_compact`` and ``rob_top_spares``. All other figures come from the place-and-route timer at SS.

Bank setup slack
----------------

The 45 ps were lost in the repair on the global routes, at the route stage. The placement, the wires and the spare islands do not account for them. The same stage gained slack in 2.0, because the design that reached it was then short of the repair's aim, so the repair sized every cell for speed. In 2.1 the clock tree stage handed over more slack than that aim. The repair found no setup violation and gave the surplus back for area. On the ``dropped_count`` increment it moved four cells from SLVT to LVT and kept the two AND2 cells that 2.0 had merged into one AND3. Sign-off agrees.

Note that the worst path at sign-off in 2.1 is ``ack_ready`` into ``u_acknowledge_buffer.count[4]`` (+30.2 ps), with the ``dropped_count`` increment next at +33.5 ps. Every endpoint under 300 ps of slack in 2.0 (1,836 of them) lost a median 47.4 ps at sign-off. The loss is spread over the whole design and does not belong to one path.

Slack of the ``dropped_count[47]`` path at each stage (``trace-bank-stages``, with the stage's own parasitics: placement estimate for 3_place and 4_cts, extraction for 5_route and 5_eco, the final SPEF for 6_final):

.. list-table::
   :header-rows: 1

   * - stage
     - 2.0
     - 2.1
     - 2.1 less 2.0
   * - 3_place
     - +59.6 ps
     - +146.9 ps
     - +87.3 ps
   * - 4_cts
     - +59.5 ps
     - +128.3 ps
     - +68.8 ps
   * - global routes, before the route stage's repair
     - +43.7 ps
     - +115.1 ps
     - +71.4 ps
   * - global routes, after it
     - +59.9 ps
     - +21.2 ps
     - −38.7 ps
   * - 5_route, extracted
     - +64.6 ps
     - +22.6 ps
     - −42.0 ps
   * - 6_final
     - +64.5 ps
     - +22.5 ps
     - −42.0 ps
   * - sign-off
     - +75.0 ps
     - +33.5 ps
     - −41.5 ps

The routed-database stage changes none of it. Its repair found no setup violation at either release and added hold buffers only.

The route stage's repair was replayed on each release's 4_cts database (``trace-bank-route``). The replay with the stage's margin of 5 ps gives the logs' tables exactly, which shows that the repair repeats at four threads::

    2.0     0 |  0 |    0 | ... |  7.236 | ... | u_execute.copy_context\[28\]$_SDFF_PP0_/D
           1s |  0 | 1397 | ... | 55.086 | ... | u_counters.dropped_count\[47\]$_SDFF_PP0_/D
    2.1   [INFO RSZ-0098] No setup violations found
            0 |  0 |    0 | ... | 26.498 | ... | u_execute.copy_context\[7\]$_SDFF_PP0_/D
           2f |  0 | 1054 | ... | 11.766 | ... | u_execute.event_base\[2\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 1054 instances: 134 up, 0 up match, 53 down, 867 VT

The repair's sizing pass before detailed routing sizes all cells together, for slack where ends fail and for area where none does. In 2.0 it took 459 SLVT cells to 918, and in 2.1 it took 1,045 SLVT cells to 764.

The two final layouts place the path's cells within 0.56 um of each other (median), and its nets are 66.1 and 65.9 um long routed. The difference in data arrival from the launching clock pin is 42.1 ps. The cells behind it:

.. list-table::
   :header-rows: 1

   * - cells
     - 2.0
     - 2.1
     - delay added in 2.1
   * - ``_27664_`` to ``_27669_``
     - ``remap3344`` (AND3x1, SLVT), made by the clock tree stage's repair
     - ``_27666_`` and ``_27668_`` (AND2x2, LVT)
     - +23.5 ps
   * - ``_21972_``, ``_27647_``, ``_27650_``, ``_27657_``
     - SLVT
     - LVT, swapped by the route stage's repair
     - +26.8 ps
   * - other arcs, launching register
     - 
     - 
     - −8.2 ps
   * - clocks and capture register
     - SDFHx2, setup 31.3 ps
     - SDFHx1, setup 33.7 ps, launch 4.3 ps and capture 0.8 ps earlier, 0.6 ps less pessimism removed
     - −0.5 ps

For release 1.2 the route stage's repair should aim at a margin that holds the slack, so that the worst slack no longer depends on where the clock tree stage leaves it. The setting ``route_setup_margin`` serves this, and flow/rob_bank/full.tcl already sets it to 60 ps. It leaves 2.0 and 2.1 as they are. The replay with 60 ps:

.. list-table::
   :header-rows: 1

   * - replay on 4_cts
     - margin
     - worst slack on the global routes
     - ``dropped_count[47]``
     - SLVT cells
     - cell area
     - hold
   * - 2.0
     - 5 ps
     - +59.9 ps
     - +59.9 ps
     - 918
     - 3,848.8 um2
     - +15.0 ps
   * - 2.0
     - 60 ps
     - +80.1 ps
     - +112.9 ps
     - 665
     - 3,875.8 um2
     - +15.0 ps
   * - 2.1
     - 5 ps
     - +21.2 ps
     - +21.2 ps
     - 764
     - 3,890.4 um2
     - +15.0 ps
   * - 2.1
     - 60 ps
     - +84.0 ps
     - +114.6 ps
     - 1,096
     - 3,894.5 um2
     - +15.0 ps

The replays stop after the repair on the global routes. Detailed routing, the routed-database stage and sign-off were not run on them, and the leakage of the 332 more SLVT cells was not measured.

Top clock skew
--------------

Sign-off's clock skew is the spread of the clock arrivals at the top's ``core_clk`` registers at SS, read from its timing table: 263.6 to 279.0 ps in 2.0 (15.4 ps over 1,757 registers) and 265.9 to 294.5 ps in 2.1 (28.6 ps over 1,881 registers). The clock tree stage's own report shows the same growth. It gives a skew of 18.0 ps on 58 buffers and 4,466 um of wire in 2.0, and 28.0 ps on 111 buffers and 6,654 um in 2.1. The 124 spare flops of the 62 islands are the added registers, and they reach every channel up to the die's edges.

The earliest registers in 2.1 are ordinary ones, ``u_ack_queue1.spare_word[39]`` to ``[43]`` at (138, 79) um in the spine, behind ``clockgate$_196`` (265.9 to 266.1 ps). The latest (``trace-top-skew``):

.. list-table::
   :header-rows: 1

   * - registers
     - place
     - arrival at sign-off
     - leaf and branch
   * - ``u_cpl_queue0.write_pointer[6]``, ``u_cpl_queue1.write_pointer[2]``, ``spare02_flop_0/1``, ``spare48_flop_0/1``
     - (119 to 131, 165 to 176) um, in the spine between the completion queue SRAMs
     - 294.4 to 294.5 ps
     - ``clkbuf_leaf_52`` at (123, 171), fed by ``clkbuf_leaf_4`` at (108, 220) and ``clkbuf_3_4__f`` at (108, 222)
   * - ``spare41_flop_0/1``, ``spare20_flop_0/1``
     - (1.4 to 5.4, 168 to 200) um, the west channel at the die's edge
     - 293.8 to 294.1 ps
     - ``clkbuf_leaf_44`` under ``clkbuf_4_4__f`` and ``clkbuf_3_3_0``
   * - ``spare15_flop_0``, ``spare27_flop_1``, ``spare09``, ``spare49``
     - the north and north-east channels beside ``u_bank2``
     - 291.2 to 292.1 ps
     - ``clkbuf_leaf_55`` and ``_56`` under ``clkbuf_4_5__f`` and ``clkbuf_3_4__f``
   * - ``spare18_flop_0``, ``spare52``
     - (19 to 41, 2 to 6) um, the south channel
     - 291.2 to 291.6 ps
     - ``clkbuf_leaf_28`` under ``clkbuf_4_0__f``

The latest leaf hangs under the branch ``clkbuf_2_1_0``, which also serves the islands of the north and west channels. The nets of that branch are 131 um (``clkbuf_2_1_0``), 74 um (``clkbuf_3_4__f``) and 108 um (``clkbuf_leaf_4``) long, and the two buffers above the leaf stand about 50 um north of it. The sinks that set the 2.1 figure are therefore spare flops of the channel islands and the spine registers that share their branch. In 2.0 the latest registers were ``u_crossbar.g_bank[2].u_port.request_word[61]`` to ``[64]`` (279.0 ps) and ``u_lane1.spare_word`` (278.6 ps), both in the spine.

Proposed for release 1.2: the islands that reach no logic region hold no flops, which keeps the tree within the spine and the lane fences. This takes ``spare41``, ``spare20``, ``spare52``, ``spare18``, ``spare09``, ``spare15``, ``spare27`` and ``spare49`` off it. The channel mix (``spare_channel_mix`` in flow/common/spares.tcl) does this. The 1.2 clock tree stage's report should then be read for the skew. As a trial, ``repair_clock_tree -max_skew 15`` on the 2.1 top's 4_cts database changed no cell of ``core_clk``, whose skew it counts as 73.9 ps, and the spread stayed at 29.3 ps (``trace-top-tree``). The spread of the 2.1 tree with the spare flops left out is 29.2 ps at that stage, so the cost is in the tree's shape and not in the spare flops' own arrivals. How far the channel mix brings the skew back was not measured.

Routed slew of the test-input trees
-----------------------------------

The routed-database repair resized three cells on two nets: ``rebuffer1461`` in the bank (INVx1 to INVx2, SLVT), and ``rebuffer1278`` (INVx1 from RVT to SLVT) and ``scan_en_tree1714`` (BUFx2 from RVT to LVT) at the top. Each net was timed on the placed database in the repair's own order, on a global route of it, and on the extraction of the routed database before the repair (``trace-test-trees``). The case analysis of ``scan_en`` and ``test_mode`` is lifted in every mode.

.. list-table::
   :header-rows: 1

   * - net
     - parasitics
     - wire capacitance
     - length
     - slew at the driver's input
     - worst slew at a load
   * - bank ``net1462``, ``rebuffer1461`` to 13 inverters
     - placement, estimated under case analysis
     - 0.00 fF
     - 39.1 um (half perimeter)
     - 15.2 ps
     - 222.0 ps
   * - 
     - placement, estimated with case analysis lifted
     - 8.50 fF
     - 
     - 31.3 ps
     - 374.1 ps
   * - 
     - global route
     - 9.20 fF
     - 
     - 32.0 ps
     - 382.0 ps
   * - 
     - routed, extracted
     - 9.03 fF
     - 48.9 um
     - 31.6 ps
     - 380.5 ps
   * - top ``net1279``, ``rebuffer1278`` to 9 cells
     - placement, estimated under case analysis
     - 0.00 fF
     - 93.8 um (half perimeter)
     - 12.0 ps
     - 118.6 ps
   * - 
     - placement, estimated with case analysis lifted
     - 16.45 fF
     - 
     - 249.3 ps
     - 409.5 ps
   * - 
     - global route
     - 14.28 fF
     - 
     - 215.0 ps
     - 372.5 ps
   * - 
     - routed, extracted
     - 15.17 fF
     - 95.5 um
     - 178.4 ps
     - 375.0 ps

The placement stage estimated its wires while both test inputs were still constant, and the estimate leaves the nets of a constant without wires. The repair then lifted the case analysis and judged the trees on their pin loads alone. With the case analysis lifted first, the placement estimate comes within 2% of the routed slew in the bank and 9% above it at the top, and the global route comes within 1%. Wire length, layers, vias and detours do not explain the gap, and neither does movement after the repair, because the held nets kept their cells and their loads moved by about 1 um at most. At the top the upstream net is unestimated as well, so the driver's input slew is 12 ps in the stage's estimate against 178 ps routed. The second safeguard violation in runs/spares.rst, ``scan_en_tree21187/A`` at 372.1 ps, is a load of the same ``net1279``.

Proposed for release 1.2: the placement stage estimates the wires again after the case analysis is lifted and before ``repair_design -slew_margin``, in flow/rob_bank/place.tcl and flow/rob_top/place.tcl, behind a setting of the 1.2 levels. This is one ``estimate_parasitics -placement`` after ``unset_case_analysis $test_inputs``. The global route that ``test_tree_parasitics`` adds answers as well, since the global-route estimate does include the constant nets, but it also adds a design repair and a legalization ahead of the tree repair. Neither change was built here.

Not established
---------------

No detailed route, routed-database repair or sign-off was run with the proposed margin, channel mix or estimate order. The leakage cost of the 60 ps route margin, and how far the channel mix brings the top's skew down, are open. Why the 2.1 placement left the ``dropped_count`` path 87 ps ahead of 2.0 was not traced. This was the cause of the missing sizing pass at the route stage, but it is not needed for the answer. Why the top's routed-database repair also resized ``scan_en_tree1714`` was not traced. The place-and-route timer places the top's clock arrivals about 20 ps later than sign-off and ranks the earliest registers differently, so the sign-off table was used for the skew figures and the layout only for places and branches.
