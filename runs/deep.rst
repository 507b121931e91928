Release 3.0: the deep-window derivative
=======================================

Both 3.0 levels were built by ``make gds-top-deep`` (flow/deep/deep.mk, flow/deep/top.mk), which synthesizes the 1.3 sources with deep/rtl.patch into build/deep and runs the whole flow at each level, at eight threads. ``signoff run signoff/rob_bank_deep.toml --record`` and then ``signoff run signoff/rob_top_deep.toml --record`` signed them off on the layouts of commit 40ab9c0, whose DEFs and netlists the commits up to this record leave unchanged, and the rows were recorded in commit 6d92cd7.

X loop alone
------------

``make deep-loop`` synthesizes the execute stage with its first-zero unit at 650 ps at SS, so that synthesis builds its fastest structure, and times the netlist with pin loads and no wire. The figures give the depth of the structure only.

.. list-table::
   :header-rows: 1

   * - loop
     - synthesis estimate at 650 ps
     - register to register
     - from the row select
   * - 1.3, 256 bits
     - met, 1 ps to spare
     - 474.5 ps
     - 518.0 ps
   * - plain widening to 512 bits
     - missed by 122 ps
     - 634.4 ps
     - 713.7 ps
   * - 3.0, halves at once, one-hot head, head encoded in each half
     - met, 0 ps to spare
     - 479.3 ps
     - 542.7 ps

The worst register path runs from ``w_window[284]`` to ``copy_context[7]``. Without the encode in each half the shortened loop missed 650 ps by 111 ps, so that third change was kept beside the plan's two. The row select ``x_from_result`` now drives about twice the pins it did in 1.3, because the one-hot head's select adds 512.

First synthesis and chains
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area
     - plan
   * - ``rob_bank``
     - 31,319
     - 7,753
     - 7,749.7 um2, SRAMs 3,089.9 um2
     - 30,000 cells, 6,800 flops
   * - ``rob_top``
     - 7,179
     - 1,980
     - (synthesized on the bank's views)
     - 8,000 cells with spares

The bank's spare islands add 50 flops, so 7,803 flops need chains of 434 with 18 chains, over the 400 that the requirements allow. The plan's 6,800 flops left out the one-hot heads (1,024 flops). 3.0 therefore has 20 bank chains of 390 or 391 flops, and the top 91 scan ports. ``make place-bank-deep`` with 18 chains stopped at the chain stitch (``need chains of 434, over 400``). The synthesized bank is equivalent to the patched RTL (``make equiv-bank-deep``, exit 0).

Bank floorplan and placement
----------------------------

Each trial placed the bank with scan flops, clock gates, OCV and uncertainty, at SS with ideal clocks, and ended with a global route. The trials ran on the 18-chain RTL with a chain limit of 440 in a settings file of the build only.

.. list-table::
   :header-rows: 1

   * - run
     - change and reason
     - WNS / loop
     - die over 100% / tightest
     - wire
   * - 1
     - fence over the whole X channel
     - no placement: the placer closes a fence to every other cell (GPL-0301)
     -
     -
   * - 2
     - 1,892 sites, 119 registers fenced in 10.8 x 8.64 um
     - +61.1 / +74.5 ps
     - 11.5% / 133%
     - 429,700 um
   * - 3
     - registers that strayed east moved back, then locked there
     - they came back; locked, 1,800 nets crossed the east column
     - 12% / 211%
     -
   * - 4
     - the row-select registers fenced too
     - +59.2 / +68.3 ps
     - 10.7% / 128%
     - 405,900 um
   * - 5
     - blockage behind the east column, a gap in it, or a sparse strip at the edge
     - worse in each
     - 12.7 to 13.3%
     -
   * - 6
     - 1,882 sites, channel 46 um
     - +61.5 / +75.7 ps
     - 14.0% / 136%
     - 454,700 um
   * - 7
     - channel 48 um, four seeds
     - +54.4 to +64.2 / +62.7 to +69.7 ps
     - 10.9 to 12.0% / 127 to 135%
     - 409,000 to 429,000 um
   * - 8
     - channel density cap 85% for global placement, kept
     - +78.6 / +78.6 ps
     - 6.9% / 120%
     - 378,300 um

At the 1.2 cap of 60% the placer pushed about 600 registers of the upper window half out behind the east column, and about 1,250 nets crossed it. At 85% 768 nets cross it, and 83 upper-half registers still sit east of it, drawn there by the result select, which mixes ``copy_window`` with ``copy_paths``, and by the merge structure.

With the 20-chain RTL and the final settings, the placed bank has +61.9 ps, and the loop's own worst is +69.6 ps at ``u_execute.copy_context[0]``, from ``u_read.x_from_result`` through its select tree (163 ps), the merge, the lower half's search, the head encode and the context. The 1.2 bank had +57.5 ps at the same stage, with +62.1 ps at the context copy. The placement stage's global route ended with no overflow in its congestion report, from 5,002 tracks over on the first routes; its last printed iteration still had 16 tracks short on 16 edges. 25.2% of the resources are used, the tightest area is 119% at (58.1, 75.2) um, on the pin edge of the east window column, and 6.0% of the die is above 100%, against 0.8% for 1.2. No congestion map was drawn, because the router gives none without a display. The congestion lies along the east window column's pin edge, and none on the west column's.

::

    [INFO GRT-9038] Overflow of the first routes: 5002 tracks on 3624 gcell edges, 3624 edges short of tracks.
    Total          1985556        500657           25.21%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (58.1, 75.2) (60.4, 77.5) um: 119% of what detailed routing can fill; 6.0% of the die is above 100%.

.. image:: bank_deep_placed.png
   :width: 360

The picture (``make picture-deep``) shows the placed bank with its window columns at the west edge and in the middle, the context and path SRAMs east of the middle column, the cells in grey and the 25 spare islands in magenta.

Stages and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - stage (flow's timer at SS, hold at FF)
     - ``rob_bank``
     - ``rob_top``
   * - 3_place
     - +61.9 ps, loop +69.6 ps
     - +29.5 ps
   * - 4_cts
     - +41.3 ps, hold +15.0 ps
     - -12.5 ps, hold -6.6 ps, before the route stage's repair
   * - 5_route
     - +85.6 ps, hold +15.0 ps, 0 DRC
     - +25.9 ps, hold +15.0 ps, 0 DRC
   * - 6_final
     - +101.8 ps, hold +15.1 ps, loop +107.1 ps
     - +49.8 ps, hold +14.5 ps
   * - sign-off setup
     - +113.6 ps, ``ack_ready`` to ``u_acknowledge_buffer.count[4]`` (func, SS)
     - +75.0 ps, ``ing_valid[0]`` to ``u_lane0.spare_word[25]`` (func, SS)
   * - sign-off hold
     - +14.1 ps, ``u_completion_buffer.entry_data[0][4]`` to ``entry_data[6][0]``/SI (func and shift, FF)
     - +13.9 ps, ``u_cpl_merge.spare_word[0]`` to ``spare60_flop_0``/SI (func and shift, FF)
   * - clock skew
     - 19.9 ps
     - 19.0 ps
   * - static drop
     - 0.297%
     - 1.25%, 1.55% summed with the bank
   * - power on the workload
     - 42.8 mW
     - 187.8 mW with the banks
   * - die
     - 103.788 x 138.240 um, 14,348 um2
     - 281.580 x 312.432 um, 87,975 um2, aspect ratio 1.11
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks

The loop's own slack on the final bank comes from ``make loop-slack-bank-deep``, on the extracted wires. The route stage's global route of the bank ended 108 tracks over the adjusted capacity on M6, each edge with free tracks, and the detailed route closed to no violation, as the 1.2 bank's did with one track over.

The top's first placement on the 20-chain bank had -5.7 ps, on ``u_bank2`` chain 14 out to ``scan_out[54]``: 373 ps inside the bank and about 217 ps across the die, because with 1.x's pin order the north-east bank's chains had the farthest pins. The 3.0 top orders the south pin row by bank (``scan_bank_order``), with the north-east bank's chains nearest the spine, which gave +29.8 ps.

Flat timing and own checks
--------------------------

``make checks-3.0`` (commit 55ae318) ran on the same layouts and sign-off runs: 15 of 15 checks and 8 of 8 spare checks passed, with ``handoff-sdc`` left out because 3.0 has no hand-off yet. Flat timing reads both final netlists and their parasitics across the hierarchy.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +53.1 ps, ``u_bank2/u_read.x_head_bit[353]`` to ``scan_out[53]``
     - +42.5 ps, ``u_bank0/u_read.r1_arg1[0]`` to ``u_bank0/u_read.x_arg1_next[0]``
   * - func, FF
     - +303.9 ps, ``u_bank2/u_execute.copy_window[334]`` to ``scan_out[54]``
     - +14.5 ps, ``u_cpl_merge.spare_word[0]`` to ``spare60_flop_0``
   * - shift, SS
     - +690.8 ps, ``apb_presetn`` to ``apb_pready``
     - +42.5 ps, as in func
   * - shift, FF
     - +830.6 ps, ``apb_presetn`` to ``apb_pready``
     - +14.5 ps, as in func

The worst flat setup path is a bank chain's last flop out to its top scan port in function mode, which the bank's view and the top's sign-off also time (1.2 had +72.4 ps flat). The other checks read: chains of 390 or 391 flops in the bank (20) and 183 to 391 at the top (91 traced), each shifting 64 bits; 56.5% start utilization by the check's own count; SLVT 3.1% in the bank and 5.3% at the top; channels 11.976 to 12.000 um and a spine of 50.004 um; the clock at the bank boundary within +10.5 to +16.6 ps of the top's port registers; the clock-path slew at most 161.3 ps at SS (1.2: 85.2 ps), with the least margin 148.7 ps at an SRAM clock pin; the PLL rail 0.165%; the Liberty view within 3.3 ps of flat timing; every control output known after reset on the RTL and both netlists; the farthest cell 16.48 um from a bank island and 16.90 um from a top island.

The 1.3 directed bench with the 3.0 patch passed all 12 cases on the synthesized and final netlists as on the RTL (``make deep-directed-bench-synth``, ``deep-directed-bench-netlist``), with 61 path duplicates answered and a least margin of 19 cycles.

Drops at floorplan
------------------

.. list-table::
   :header-rows: 1

   * - level
     - power taken
     - VDD
     - VSS
     - limit
   * - ``rob_bank`` (``make ir-floorplan-bank-deep``)
     - 43.95 mW: each SRAM at the largest 1.2 Liberty power and 2 mW, logic at 1.2's scaled by cell area
     - 0.334%
     - 0.289%
     - 0.5%
   * - ``rob_top`` (``make ir-floorplan-top-deep``)
     - 190 mW: banks at 42.8 mW from the bank's sign-off, SRAMs 9.6 mW, PLL 3.0 mW, top cells 6.1 mW
     - 1.047%
     - 1.283%
     - 1.5%, 2% summed

Both are judged by OpenROAD's solver. The router's solver read 0.360% and 0.307% on the bank.

Frozen releases
---------------

The 3.0 changes to shared scripts and constraints (the SRAM places and X-block fence of the bank floorplan, the channel sides found by SRAM facing, the top's chain settings and pin row, the scan port ranges of the top's constraints, the drop rule's total power) were built in a clone with an empty build folder: every product of releases 1.0 to 1.3 and both trials through ``make final-bank gds-top eco-bank eco-top gds-top-compact gds-top-spares final-bank-metal gds-top-full final-bank-full-metal final-bank-duplicate-ack metal-trial full-metal-trial duplicate-ack``. All 64 final DEFs, final netlists and synthesized netlists equal those of the 1.3 release run byte for byte. The sign-off runs of the frozen products were not repeated there.

make signoff with eighteen configurations
-----------------------------------------

``make signoff`` of commit 00f03dd ran in a fresh clone with an empty build folder at eight threads, from 11:47. It rebuilt every product, 3.0 with them, and all eighteen configurations gave SIGNOFF PASS: the sixteen of releases 1.0 to 1.3 and both trials, then ``rob_bank_deep`` and ``rob_top_deep``. The clone has no lock to compare, so ``lock`` was not applicable there. The figures that ``--record`` wrote equal the committed rows of runs/signoff.csv for all eighteen, the 3.0 DEFs and netlists equal those of the layouts above, and 65 DEFs and netlists of the frozen releases equal the 1.3 release run. At 14:27, when this record was written, the run had passed the proof and had reached the deposit testbenches. The benches, comparisons and own checks after them, ``checks-3.0`` and the 3.0 benches among them, had not yet run in it, and the stop ended the run before they did. They passed in the working build (``make checks-3.0``, ``checks-fails-3.0``, ``deep-bench``, ``deep-directed-bench`` with its netlist runs, ``deep-bench-1.3-fails``, ``deep-bench-mutants``, ``deep-counters-deposit``, ``deep-counters-deposit-netlist``, ``reset-bypass-3.0``), on the same layouts.

Open
----

- The shortened loop and the one-hot head are checked by the 3.0 bench, its mutant case and the bank's equivalence with the patched RTL. The carry-select join was proved equal to the plain 512-bit search in development, and that proof is not part of the repository.
- ``u_input.take`` stuck at 1 on the R0 op register survived a second mutant draw of the bank. By reading the RTL no port can show it, and no proof was run (tb/README.rst, Release 3.0).
- The floorplan check holds the 3.0 bank to its SRAM count, utilization, pins, layers and chains; it does not judge the SRAM arrangement.

Release status
--------------

Release 3.0 is not released. On the layouts of commit 40ab9c0 both levels sign off, every own check passes on the merged layout (``make checks-3.0`` of commit 55ae318), the bench and the directed bench pass on the RTL and the directed bench on both netlists, and the RTL is frozen with both outlines stated in the plan. ``make signoff`` of commit 00f03dd from a fresh clone signed off all eighteen configurations, 3.0 among them, and the stop ended it before its later benches and checks (section make signoff with eighteen configurations). Commit 7fe9ead put both outlines into the locked limits as die-area goals (bank 14,347.5 to 14,347.8 um2, top 87,974.4 to 87,974.8 um2). The sign-off runs of this record all came before it, so none of them judged those goals.

Besides the items of the section Open, these stand open:

- Release 3.0 has no hand-off yet, so ``handoff-sdc`` is not run on it and the integration notes do not cover it.
- The placed bank has 6.0% of its die above 100% of the routing that detailed routing can fill, along the pin edge of the east window column, against 0.8% for 1.2, and its route stage's global route ended 108 tracks over the adjusted capacity on M6, each edge with free tracks. The detailed route closed with no violation. The result select draws some upper-half window registers east of that column.
- The clock-path slew reaches 161.3 ps at SS, against 85.2 ps in 1.2, at the write gate of a window SRAM, with 148.7 ps of margin at an SRAM clock pin.
- The chain and port derivation in the project's checks fails on a bank netlist without a ``scan_in`` bus and on a view with unequal scan port counts (cases in ``make checks-fails-3.0``). The same finding inside the shift bench itself, for a top netlist without the bus, and ``liberty-true``'s finding for a view with no ``scan_in`` port have no case.
- The directed bench of 1.3 with the 3.0 patch does not tell the bank's window depth on a netlist: the final 1.3 bank netlist with the final 3.0 top netlist passed all its cases, and so does the deposit testbench. The window cases of the 3.0 bench run on both levels' netlists only within sign-off's ``gatesim``.
