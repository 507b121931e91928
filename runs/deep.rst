Release 3.0: the deep-window derivative
=======================================

Both 3.0 levels were built by ``make gds-top-deep`` (flow/deep/deep.mk, flow/deep/top.mk), which synthesizes the 1.3 sources with deep/rtl.patch into build/deep and runs the whole flow at each level, at eight threads. ``signoff run signoff/rob_bank_deep.toml --record`` and then ``signoff run signoff/rob_top_deep.toml --record`` signed them off on the layouts of commit 40ab9c0, whose DEFs and netlists the commits up to this record leave unchanged, and the rows were recorded in commit 6d92cd7. The sections up to Drops at floorplan describe those first layouts. Commit 81403fa changed the bank's clock tree, and the section Closure after the freeze gives the layouts built from it, whose sign-off rows were recorded in commit 3e7c10d and stand in runs/signoff.csv.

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

Closure after the freeze
------------------------

The layouts of commit 3e7c10d differ from those above from the clock tree on. The bank's floorplan and placement are the same files byte for byte, and the top was built again on the bank's new views. Both levels were signed off with ``--record`` on them, and the rows of runs/signoff.csv are theirs.

Clock-path slew
~~~~~~~~~~~~~~~

The worst clock pins of the frozen bank were the clock gates of window SRAM 3, at 161.3 ps at SS (``g_window[3].u_window.u_write_gate.u_cell/CLK``, the read gate 161.2 ps), with those of windows 4 and 2 at 124.8 ps. The clock enters the bank at its south-east corner, and the tree builder's root buffer stands there at (98, 2) um. The clock-tree script hangs each SRAM's two gates on a buffer of their own that taps the tree where the SRAM clock leads the registers by 30 ps, and windows 0, 2, 3 and 4 found no such level below the root. Their buffers stood beside the root buffer, so each carried the whole wire to its gates: 213 um to window 3's gates at (12, 133) um, 180 um to window 2's and 172 um to window 4's.

A branch longer than ``sram_branch_length`` (120 um, set only for 3.0 in flow/rob_bank/deep.tcl) now gets its buffer at the midpoint between the tapped buffer and its gates, so that the tapped net and the branch each carry half of the wire. Windows 2 to 5 moved; with the root's longer wires the level below it came later, so windows 5 to 7 and the context now tap the root as well. The 1.0 bank, which does not set the length, rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen layouts (40ab9c0)
     - midpoint buffers (3e7c10d)
   * - worst clock pin, bank, SS
     - 161.3 ps, window 3's write gate
     - 78.5 ps, ``g_path[0].u_path.u_macro/wclk``
   * - worst clock pin, both levels flat, SS (``make checks-3.0``)
     - 161.3 ps
     - 99.7 ps, ``g_window[5].u_window.u_read_gate.u_cell/GCLK`` of each bank
   * - SRAM clock arrivals at SS against the registers' mean of 259.4 ps
     - 165.4 to 229.2 ps
     - 157.0 to 224.7 ps
   * - bank: sign-off setup, hold, skew
     - +113.6 ps, +14.1 ps, 19.9 ps
     - +111.3 ps, +14.2 ps, 22.7 ps
   * - top: sign-off setup, hold, skew
     - +75.0 ps, +13.9 ps, 19.0 ps
     - +83.7 ps, +13.4 ps, 13.5 ps
   * - bank drop
     - 0.297%
     - 0.389%, at window 3's branch buffer
   * - bank route stage: global route over the adjusted capacity
     - 108 tracks
     - 47 tracks on 47 edges, each with free tracks

The bank's slew figures come from a timing session on the final bank with its extracted wires (every clock input pin, SS); the flat figures from the project's clock-slew check. The drop rose because the buffer of window 3, a BUFx12 driving 107 um of clock wire, now stands in the channel at (54.2, 67.2) um between two M5 straps, where the worst VDD and VSS readings of sign-off lie (2.4 and 2.7 mV). It stays under the bank's 0.5%, and the top's 1.25% with it under 2%.

Congestion along the east window column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage's trial global route was repeated on the frozen placement with a congestion report at every round. Every gcell edge over its capacity on the first routes is horizontal and lies at x 55 to 75 um, over the east window column and the context and path SRAMs behind it, most of it between y 40 and 90 um. Over those 17 um the SRAMs block M1 to M4, so M6 is the only horizontal layer, and 566 nets run from the channel to east of x 74 um. In the hottest gcells the nets are the context's write copy (27), the event registers (52), the window SRAMs' pins (26) and window registers placed east of the column (25). Each attempt below changed one setting of the 3.0 bank on a stated cause and was judged at the placement stage's global route.

.. list-table::
   :header-rows: 1

   * - attempt
     - change and cause
     - placed WNS / loop
     - die over 100% / tightest
   * - frozen
     - X-block fence 10.8 x 8.64 um in the middle of the channel
     - +61.9 / +69.6 ps
     - 6.0% / 119%
   * - 1
     - routability-driven global placement, in case the placer left the routes out of its spreading
     - the same placement: the placer already swells cells by its route estimate (GPL-0047, GPL-0079)
     - 6.0% / 119%
   * - 2
     - the fence funnels the context copy and the event registers, about 130 nets that cross the column, into an 8.64 um band: fence 5.4 x 17.28 um, then 2.7 x 34.56 um
     - +77.0 / +81.6 ps, then +71.9 / +104.0 ps
     - 5.7% / 120%, then 5.5% / 120%
   * - 3
     - the 386 counter registers sit in the channel and are read over the column by the response: fenced in 16 x 16 um beside the response pins
     - +68.7 / +68.7 ps
     - 6.0% / 120%

None reached the 2% that was asked, so the frozen placement was kept, and the counter fence's script was not kept. The best figure, 5.5% with a fence one SRAM high, is limited by the floorplan: the context and path SRAMs stand back to back with the east window column, so nothing but M6 crosses 17 um of the die's width, and the outline, which the locked limits now hold, leaves 1.68 um of the core's height over the four SRAMs of a column, too little for a gap of M2 and M4 tracks. The context's write copy, the event registers and the context's read data must cross there whatever the placement. Routing closed with no violation in every run, and the route stage's global route ended 47 tracks over the adjusted capacity, each edge with free tracks, against 108 before the clock change. Moving the word select, or the context SRAM, is an RTL or floorplan change beyond the freeze and was not made.

Own checks and hand-off on the new layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-3.0``, now with ``handoff-sdc`` on the 3.0 hand-off of ``make handoff-views-deep``, ran on the layouts and sign-off runs of this section: 16 of 16 checks and 8 of 8 spare checks passed. Flat timing reads +44.7 ps of setup (func, SS) and +14.0 ps of hold (func and shift, FF), against +53.1 and +14.5 ps on the frozen layouts. The clock reaches the bank's port registers within -3.1 to +12.5 ps of the top's over SS, TT and FF, the worst clock pin is 99.7 ps at SS, the top's Liberty view is within 1.9 ps of flat timing, the 24 figures of the standalone hand-off constraints are within 0.110 ps of sign-off, SLVT takes 3.5% of the bank's cells and 4.0% of the top's, and the farthest cell stands 16.48 um from a bank island and 16.71 um from a top island. The summed drop is 1.64% (the top's 1.25% and the bank's 0.389%).

Proofs and tests
~~~~~~~~~~~~~~~~

``make deep-join-proof`` proves, for every 512-bit window and every head with its one-hot form, that the carry-select join of the first-zero unit gives the outputs of a plain 512-bit search with wrap at bit 511 (checks/first_zero_reference.v, a doubled window and one add). SAT sweeping followed by PDR and PDR alone both passed, in 70 s, and ``make deep-join-proof-fails`` sees both fail with a counterexample on a join by the lower half's all-ones flag in place of its carry. That the bank keeps the one-hot head equal to the binary head is assumed by the proof and checked by the bench.

``make deep-take-proof`` answers the survivor ``u_input.take`` stuck at 1, taken as ``r0_op`` loading on every cycle while the rest of R0 loads on a take. A reader check of the flattened bank finds that the four op registers reach, in one cycle, only each other, the record and command decodes and the response's ``rsp_data``, ``rsp_valid`` and ``close_wait``. A proof of both banks side by side from any common state, with the twelve signals from outside that cone cut to inputs that both banks share, then finds those registers and decodes equal wherever a stage holds a valid record or command (k-induction and PDR, 6 s). That no port of the bank can differ follows from the two results by induction over cycles, which is argued and not run by a tool, and no miter of the whole bank at its ports was run. Both parts fail on committed cases: ``r0_op`` holding its start value, and ``w_was_open`` reading ``x_op``.

``make deep-bench-netlist`` runs the window cases of the 3.0 bench on the final 3.0 bank netlist under the top's RTL and on the flat final top with its four banks (0 of 10 runs failed at each level, 72 s), and ``make deep-bench-netlist-1.3-fails`` sees eight of them fail with their findings on the final 1.3 bank netlist under the 3.0 top. The ninth, ``registers``, passes there, because the top answers ``ID`` and ``WINDOW``. The simulator joins the 1.3 bank's 16-bit scan buses to the 3.0 top's 20-bit ones without a warning, which is harmless with scan held off. The shift bench on a top netlist without a ``scan_in`` bus and ``liberty-true`` on a view without ``scan_in`` now fail on cases of their own in ``make checks-fails-3.0``, and the floorplan check judges the 3.0 arrangement (both window columns, their facing, the context and path SRAMs back to back with windows 6 to 4, and the X-block fence) and fails on ten committed edits of the placed DEF (``make check-floorplan-fails-deep``).

Open
----

- The placed bank has 6.0% of its die above 100% of what detailed routing can fill, against the 2% asked, and the route stage's global route ends 47 tracks over the adjusted capacity. Three attempts reached 5.5% at best (section Congestion along the east window column), and the frozen placement was kept.
- ``u_input.take`` stuck at 1 is shown unobservable outside its cone by a tool, and at the ports only by an argument over cycles (section Proofs and tests).
- The drop of the bank rose from 0.297% to 0.389% at the buffer of window 3's clock branch in the channel.
- No metal revision of 3.0 has been made, so the metal-only stage and its spares have no trial on 3.0.
- At sustained load, over the workload's steady window, the 3.0 top's drop is 1.86% on VDD and 2.36% on VSS against 1.5%, and 2.85% summed with the bank's 0.485% against 2%, at 80.89 mW a bank and 345.13 mW at the top (runs/low_power.rst). The bank's own drop stays within 0.5%. Found after the release; the release stays released.

Release status
--------------

On the layouts of commit 81403fa both levels sign off with the die-area goals of the locked limits judged (rows of 3e7c10d), every own check passes on the merged layout with ``handoff-sdc`` on the 3.0 hand-off, and the proofs, the netlist runs of the window cases and the floorplan cases above pass. The release run of commit 09cde94 rebuilt these layouts byte for byte and passed every step (runs/release_3.0.rst). The sign-off runs of the sections before Closure after the freeze came before commit 7fe9ead, which put both outlines into the locked limits, so none of them judged those goals.
