Report order and APB cut-off: releases 1.3, 3.0 and 1.4 laid out again
========================================================================

Two faults of the RTL were found at the ports of ``rob_top`` in release 1.3, and so in 3.0 and in the 1.4 sources, which carry 1.3's function. This record gives both, the change that mends them (fixes/rtl.patch, commit ab1885d), the bench that shows them, and the new layouts and sign-off runs of the three products. The layouts and rows were made in the working build at commit 7972f9e and its successors up to this record, whose RTL, settings and scripts give the same layouts, at eight threads.

Faults
------

A report operation answered the lowest pending path of its row, and the round robin ran over rows. While duplicates of path 0 of a connection arrived in every cycle, each one set the bit of (c, 0) again before the next report of the row, so every report answered path 0 and a duplicate on path 1 waited for the stream to end. The bound of the interface (section Throughput and latency) rests on each report taking one of the m bits, which fails once a taken bit can be set again.

The APB registers took a write where ``apb_psel``, ``apb_penable`` and the synchronized APB reset were high. That reset still reads high at the first edge at which ``apb_presetn`` is low, while ``apb_pready`` falls at once, so a write of ``PLL_CONTROL`` cut off by ``apb_presetn`` was taken, and three ``ref_clk`` edges later the PLL was held in reset and the core domain with it.

Change
------

The pending logic holds the row of the last report, the path it answered and a flag set when the report read two or more pending paths. While the flag is set the next report takes the same row, and the acknowledgment bits it reads are masked to the paths above the one answered, so reports take the 512 keys in round-robin order by row and then by path. The APB writes are enabled by ``apb_pready`` itself (plan, sections Report order and APB completion).

.. list-table:: First synthesis of the bank, cells and registers
   :header-rows: 1

   * - bank
     - before
     - after
   * - 1.3
     - 20,767 and 5,452
     - 20,872 and 5,463
   * - 3.0
     - 31,319 and 7,753
     - 31,408 and 7,764
   * - 1.4
     - 21,171 and 5,457
     - 21,070 and 5,468

The 11 registers are the new ones. Synthesis moves the cell count by up to a hundred cells either way between runs of nearly equal sources, so the cell difference is not the change's cost alone.

Bench
-----

checks/report_cutoff_tb.sv drives the top's ports only. Its report cases judge every path duplicate's word against 16m + w + 24, and its APB cases cut off writes of ``PLL_CONTROL``, ``PLL_CONFIG`` and ``MBX_COMMAND`` at points 1.0 to 8.5 ns ahead of the completing edge, with completed writes and a master that drops ``apb_psel`` with the reset as controls. ``make report-cutoff-bench-unfixed`` runs it on the three products' sources without fixes/rtl.patch. The figures are the same for 1.3, 3.0 and 1.4, on both sides.

.. list-table:: Latency of the single duplicate's word, cycles, against the bound (w)
   :header-rows: 1

   * - case
     - without the change
     - with the change
   * - r1, path 1 behind path 0 in every cycle
     - 659 against 99 (43)
     - 44 against 57 (1)
   * - r2, r3, path 2 or 3 instead
     - 659 against 99 (43)
     - 44 against 57 (1)
   * - r4 to r6, path 0 every 2, 3 or 5 cycles
     - 615 to 619 against 155 to 175
     - 25 to 28 against 57
   * - r7, r8, path 3 behind two or three repeated paths
     - 664 and 669 against 116 and 133
     - 59 and 74 against 74 and 91
   * - r9, two rows of one bank
     - 665 and 669 against 132 and 133
     - 44 and 73 against 89 and 91
   * - r11, path 3 behind two rows of two repeated paths
     - 674 against 150
     - 59 against 106

With the change every one of the 5,431 judged duplicates is answered within its bound, the least margin 13 cycles (r1). Without it the cut-off writes of cases c3 to c11 are taken: ``PLL_CONTROL`` reads 1, ``STATUS`` 0x4 and the core goes down, or ``PLL_CONFIG`` reads 6 and the PLL relocks at 1.666 ns. With it both registers keep their values, the PLL stays locked, the connection of the case is still open and retires records, and ``apb_pready`` is 0 at the completing edge. The mailbox cases pass on both sides, because the APB reset clears a cut-off command before its request leaves. ``make report-cutoff-bench-uncut`` holds ``apb_presetn`` high, so every cut-off write completes, and the PLL and mailbox cases fail (14 of 27), which shows that their checks see a write that is taken.

The bench passes on the synthesized 1.3 netlists and on the final netlists of all three products (``make report-cutoff-bench-netlist``, zero delay). The 1.3 directed bench passes on the 1.3 RTL, its synthesis and its final netlists, and with its patches on the 3.0 and 1.4 final netlists (12 of 12, least margin 19 cycles). ``make counters-deposit-1.3`` reads 117 of 117 on the 1.3 RTL and final bank netlist.

Sign-off's mutant draw leaves one survivor in the new logic in each bank: the match of path 1 in the select of the answered path inverted (survivor 105, control), which the locked bench cannot see because it never keeps two paths of a row pending while one of them is duplicated again. ``make report-cutoff-bench-mutants`` fails that mutant, the mask left off and the row not held on the 1.3 sources, each with its finding (r7, r1 and r9). The pending module is the same file in 3.0 and 1.4, and the mutants were run on the 1.3 sources only.

Layouts
-------

Release 1.3 was metal revision 0x03 of the routed 1.2 layouts. The change needs 11 registers, a mask on the pending read and a select at the output of the 128-row search, and a new term at the top. The metal stage's largest patch so far took two spares, and a patch of this size was not tried. Release 1.3 is now built like 1.4, by the whole flow from its sources with the 1.2 settings, outlines, floorplans, grid and bumps. The rules of the metal revision stay in flow/duplicate_ack/metal_revision.mk with its patches, outside the build, and run at commit 2a4efda. Releases 3.0 and 1.4 were laid out again by their own flows.

Every level reached GDS with no router violation at the first attempt, except the 1.4 and 3.0 tops, which stopped in the clock-tree stage. The route stage's global route ended 95 gcell edges over the adjusted capacity on M6 in the 3.0 bank (108 on the earlier placement) and 0 to 2 at the other levels, and detailed routing ended with no violation at every level. The tops stopped with::

    Error: clock.tcl, 195 registers still -14.3 ps off the bank registers after 12 pads

A pad buffer moves its side of the top's balance by about 25.5 ps, more than twice the 10 ps window, so a start just outside the window swings from one side to the other until the twelve pads run out. The 1.4 top started at -15.5 ps and swung between -14.3 and +11.2 ps. Both tops now take a window of 13 ps, half a step (flow/rob_top/low_power.tcl and deep.tcl): 1.4 ended at +11.2 ps with 6 pads, 3.0 at -11.8 ps with 2. The frozen tops keep the 10 ps window, and the 1.3 top balanced within it (+7.0 ps, 6 pads).

The first sign-off of the 1.3 top failed the crossings check: with the writes enabled by ``apb_pready``, ``apb_presetn`` reaches the enables of 154 registers of the APB block beside its reset synchronizer, and the reset scheme takes each as the first stage of a synchronizer. The three tops now list that path as a crossing of scheme ``other`` with its reason (the SDC times it as an APB input, and the bench cuts writes off across the access phase), and sign-off prints it as listed and not verified.

Sign-off
--------

Each configuration was run with ``--record``, the bank before its top. The first runs of the three tops failed the check ``rebuilt`` alone, because the working build had no PLL views yet, and passed every check after ``make views-pll``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 before
     - 1.3 after
     - 3.0 before
     - 3.0 after
     - 1.4 before
     - 1.4 after
   * - bank setup at SS, ps
     - +112.8
     - +83.5
     - +111.3
     - +102.1
     - +99.3
     - +108.8
   * - top setup at SS, ps
     - +62.4
     - +91.3
     - +83.7
     - +47.2
     - +91.7
     - +101.0
   * - bank hold at FF, ps
     - +14.2
     - +14.9
     - +14.2
     - +14.3
     - +14.6
     - +14.6
   * - top hold at FF, ps
     - +14.3
     - +14.8
     - +13.4
     - +13.2
     - +13.3
     - +13.6
   * - bank clock skew, ps
     - 14.4
     - 18.0
     - 22.7
     - 25.7
     - 10.8
     - 11.8
   * - top clock skew, ps
     - 16.9
     - 19.5
     - 13.5
     - 24.0
     - 15.5
     - 16.8
   * - bank drop, %
     - 0.31
     - 0.331
     - 0.389
     - 0.405
     - 0.263
     - 0.230
   * - top drop, %
     - 1.09
     - 1.089
     - 1.25
     - 1.240
     - 0.854
     - 0.856
   * - bank power, mW
     - 27.82
     - 27.78
     - 42.79
     - 42.45
     - 33.81
     - 33.91
   * - top power, mW
     - 128.0
     - 127.9
     - 187.8
     - 186.4
     - 156.59
     - 157.08
   * - synthesized cells, bank and top
     - 20,760 and 7,295
     - 20,865 and 7,183
     - 31,308 and 7,129
     - 31,397 and 7,176
     - 21,164 and 7,178
     - 21,063 and 7,273
   * - mutants caught of 30, bank and top
     - 29 and 29
     - 29 and 29
     - 29 and 29
     - 29 and 29
     - 28 and 29
     - 28 and 29

The 1.3 figures before are those of the metal revision on the 1.2 layouts, 3.0's those of its release run and 1.4's those of its first full pass. The 1.3 bank loses 29 ps of setup slack against the metal revision, whose placement and tree were 1.2's, and keeps +83.5 ps.

Own checks
----------

``make checks-1.3``, ``make checks-3.0`` and ``make checks-1.4`` ran on the same build after ``make handoff-views-duplicate-ack``, ``handoff-views-deep`` and ``handoff-views-low-power``: 16 of 16 own checks and 8 of 8 spare checks pass for each product. ``make pin-tables-1.3`` and ``pin-tables-3.0`` found every edge's table equal to the committed one, and the 1.4 hand-off compared its pin tables with doc/pins/full byte for byte.

.. list-table::
   :header-rows: 1

   * - check
     - 1.3
     - 3.0
     - 1.4
   * - flat setup at SS, ps
     - +82.1
     - +39.3
     - +94.5
   * - flat hold, ps
     - +10.2 (shift at FF)
     - +13.7 (FF)
     - +10.6 (shift at FF)
   * - bank port registers against the top's, ps
     - -8.2 to -3.5
     - +10.0 to +14.0
     - -7.3 to -1.9
   * - clock-path slew at SS, ps
     - 85.7
     - 105.9
     - 92.1
   * - top's Liberty against flat timing, ps
     - within 2.5
     - within 4.5
     - within 3.2
   * - hand-off constraints against sign-off, ps
     - within 0.104
     - within 0.152
     - within 0.144
   * - PLL rail drop
     - 0.165%
     - 0.165%
     - 0.165%
   * - SLVT cells, bank and top
     - 2.5% and 2.0%
     - 3.9% and 4.8%
     - 2.8% and 2.7%
   * - start utilization of the bank
     - 56.2% (1.0 freeze netlist), own 57.1%
     - 56.7%
     - 56.2% (1.0 freeze netlist)
   * - spare islands, farthest cell, bank and top, um
     - 16.809 and 17.237
     - 16.649 and 16.842
     - 16.695 and 17.185

The flat hold figures include the shift mode at FF, where the scan paths have the least margin. The 3.0 bank's placement stage ended at +58.5 ps with the X loop's own worst at +84.4 ps, and the final loop has +102.7 ps (``make loop-slack-bank-deep``). Its trial global route at placement puts 6.4% of the die above 100% (tightest 119% at the east window column's pin edge), against 6.0% on the earlier placement.

The window cases of the 3.0 bench pass on the RTL (13 of 13 runs) and on the final bank netlist and the flat final top (``make deep-bench``, ``deep-bench-netlist``). ``make deep-counters-deposit`` and ``-netlist`` read 117 of 117 on the 3.0 RTL and final bank netlist and catch both counter mutants.

Sustained load
--------------

The baseline configurations of release 1.4 were run again on the new 1.3 and 3.0 layouts (``--only power,ir,lvs`` for each bank, then ``--only power,ir`` for each top). Both tops still miss the top's 1.5% and the summed 2%, as before, and release 1.4 remains the answer at that load.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, commit 2a4efda
     - 1.3, commit 7972f9e
     - 3.0, commit 2a4efda
     - 3.0, commit 7972f9e
   * - bank power, mW
     - 51.05
     - 50.94
     - 80.89
     - 80.60
   * - bank drop
     - 0.309%
     - 0.335%
     - 0.485%
     - 0.410%
   * - top power, mW
     - 225.58
     - 225.27
     - 345.13
     - 343.93
   * - top drop on VDD and VSS
     - 1.99% and 1.88%
     - 1.99% and 1.87%
     - 1.86% and 2.36%
     - 1.85% and 2.35%
   * - summed
     - 2.30%
     - 2.32%
     - 2.85%
     - 2.76%

::

    fail drop/VDD: 1.9869 % (at most 1.5), 13.9 mV at u_bank3 (198.246, 64.257)
    fail drop/VSS: 1.8714 % (at most 1.5), 13.1 mV at u_bank0 (57.414, 179.703)

Fresh clone
-----------

``make signoff`` was started on a fresh clone of commit 7972f9e, beside the locked files, with an empty build folder and eight threads. It rebuilt every product and signed off the first nine configurations one at a time. To finish within the session, its sequence was then stopped, and the other eleven configurations were run with ``--record`` in five chains side by side, each chain in ``make signoff``'s order with its steps between runs (``make metal-trial``, ``make full-metal-trial``, ``make handoff-views-duplicate-ack``). All twenty configurations gave SIGNOFF PASS, and the rows they wrote equal the committed runs/signoff.csv (394 rows, none different): the fourteen frozen configurations reproduce their committed figures, and the six of 1.3, 3.0 and 1.4 those recorded at 6a50f0f in the working build. ``signoff lock`` passed in the clone. The DEFs and netlists of both levels of 1.3, 3.0 and 1.4 in the clone equal those of the working build (SHA-256); the GDS files differ in their time stamps. The proof, benches, comparisons and own checks that ``make signoff`` runs after the sign-off runs did not run in the clone. They ran in the working build as this record gives, and in CI.

Open and not checked
--------------------

- The cut-off is decided at the completing edge from ``apb_presetn`` itself. A fall within a setup time of that edge is outside the timing that the SDC gives it, and there the master and the registers may disagree, or ``PLL_CONFIG`` may take only some bits of a write. The bench tests falls 1.0 to 8.5 ns ahead of the edge at zero delay only.
- The bench does not test cut-off reads, a fall in the setup phase, ``pslverr`` of a cut-off access or other ``PLL_CONFIG`` values than 6.
- ``ID`` is unchanged in all three products, so a driver cannot tell a layout with the change from one without it. The locked 1.3 bench expects 0x524F4203.
- Releases 1.0, 1.1, 2.0, 2.1 and 1.2 take their APB writes as 1.3 did, so a cut-off write of ``PLL_CONTROL`` or ``PLL_CONFIG`` is taken there too. They are frozen and were not changed.
- No release run of the three products has been made with the change.
- At sustained load the new 1.3 and 3.0 tops still miss the drop limits, as the layouts of commit 2a4efda did (section Sustained load).
- A metal-only change of 1.3 for these faults was not tried.
- The 3.0 top's setup slack fell from +83.7 to +47.2 ps with the new layouts. The worst paths run from the banks' scan outputs to the top's ``scan_out`` ports in ``func`` at SS (``u_bank2`` to ``scan_out[57]`` +47.2 ps, ``u_bank0`` to ``scan_out[17]`` +55.4 ps). Their cause was not traced further, because the slack is positive at every corner.
