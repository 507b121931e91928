Report hold: releases 1.3, 3.0 and 1.4 laid out again
=====================================================

The report order of fixes/rtl.patch held a row for the next report whenever the last report had read two or more pending paths. A row whose higher path was then cleared by its own record kept the hold, and a duplicate of another row waited one forced slot more than the interface's bound allows. This record gives the fault, the change (commit eedeef9), the bench cases that show it, and the new layouts and sign-off runs of releases 1.3, 3.0 and 1.4. The layouts and rows were made in the working build at commit 896db48, whose RTL, settings and scripts give the same layouts as the commits after it, at eight threads.

Fault
-----

With a bank taking a record in every cycle, reports enter only in forced slots, one in 15 cycles. Duplicates of paths 0 and 1 of a connection c are answered by a forced report that reads both, answers path 0 and sets the flag. A record of (c, 1) that advances the path just behind that slot clears its pending bit, so the held report has nothing left to answer, but no report starts and the flag stays set. Hundreds of cycles later a single duplicate of another connection d sets its bit, the next forced report goes to row c with the mask of paths above 0, answers nothing, and d's word waits for the following slot: 44 cycles after its record against 16 + 0 + 24 = 40 (Reorder buffer interface, section Throughput and latency). The same happens with path 2 or 3 of c in place of path 1, on 1.3, 3.0 and 1.4 alike.

Change
------

The row is held only while a bit above the answered path of that row is pending, and only the report that starts from the held row is masked, because the hold flag travels with the candidate row into R0. The bits of the held row come from the pending read port, which serves the report in R1 and reads the held row in every other cycle, so the change adds a select on the read address and two registers (plan, section Report order). The interface (section Events and merging) states the rule.

.. list-table:: First synthesis of the bank, cells and registers
   :header-rows: 1

   * - bank
     - before
     - after
   * - 1.3
     - 20,872 and 5,463
     - 20,922 and 5,465
   * - 3.0
     - 31,408 and 7,764
     - 31,427 and 7,766
   * - 1.4
     - 21,070 and 5,468
     - 21,206 and 5,470

Synthesis moves the cell count by up to a hundred cells either way between runs of nearly equal sources, so the cell difference is not the change's cost alone.

Bench
-----

checks/report_cutoff_tb.sv gained cases r12 to r18, written from the interface document. Cases r12 to r16 keep one bank busy with records of a third connection above its window, find each forced slot at the ports as the cycle in which the lane is held, duplicate two paths of c, advance the higher one just behind the slot that answers the lower one, and judge a duplicate of a later row d 450 cycles after c's words. r16 is the control, with the advance six cycles ahead of the slot. Cases r17 and r18 judge the order itself (section Mutants below).

.. list-table:: The word of d's duplicate, cycles after its record, against the bound
   :header-rows: 1

   * - case
     - row held on the flag alone
     - mended
   * - r12, r13, r14, r15 (c's path 1, 1, 2 or 3 cleared; d's path 1, 0, 3 or 2)
     - 44 against 40
     - 29 against 40
   * - r16, control
     - 29 against 40
     - 29 against 40
   * - r18, d behind a new duplicate of (c, 2)
     - 43 against 40
     - 28 against 40

``make report-cutoff-bench-unmended`` runs the bench on the three products' sources with tests/cases/report_hold_unmended.patch, which puts back the hold on the flag alone and the mask on any report, and fails r12 to r15 and r18 on each. On the mended RTL of 1.3, 3.0 and 1.4, on the synthesized 1.3 netlists and on the final netlists of all three (``make report-cutoff-bench``, ``-netlist``), all 34 cases pass: 5,454 duplicates within 16m + w + 24, least margin 11 cycles (r12), and 14 cut-off writes without effect. The sources without fixes/rtl.patch still fail the same 20 cases (``make report-cutoff-bench-unfixed``).

Mutants
~~~~~~~

Sign-off's mutant draw on the new layouts left two survivors in the new logic in every bank: the flag register stuck at 1, and bit 2 of the mask of paths above the answered one stuck at 1 in the hold. Neither breaks the bound in r1 to r16, because the extra or wasted report is paid for by a key that m counts. Case r17 checks, from the round-robin rule, that after a report that read one path of c, duplicates of (c, 1) and of d are answered d first. Case r18 checks that after a report that answered (c, 2) and the clearing of (c, 3), a new duplicate of d is answered by the first report after it and before the new duplicate of (c, 2). ``make report-cutoff-bench-mutants`` now runs seven mutants on the 1.3 sources, each of which fails with its finding:

.. list-table::
   :header-rows: 1

   * - mutant
     - cases failed
   * - lowest_one, sign-off's survivor of fixes/rtl.patch
     - r7, r8, r10, r11, r18
   * - mask_off
     - r1 to r11
   * - row_free
     - r9, r11
   * - hold_on_flag, the row held on the flag alone
     - r12 to r15, r18
   * - mask_any_row, the mask on a report of any row
     - r13, r18
   * - continues_always, the flag set after every report
     - r17
   * - mask_bit2, bit 2 of the hold's mask stuck at 1
     - r18

The flag register stuck at 1 makes the RTL's hold unknown before the first report, because the held row and path have no reset, and the bench then fails every case on unknown reads. continues_always sets the flag after every report instead, which behaves as the stuck register does from the first report on.

Layouts
-------

Each product was built again by its own flow from synthesis. Two stages needed a change.

The 1.3 top stopped in the clock-tree stage::

    Error: clock.tcl, 195 registers still -13.7 ps off the bank registers after 12 pads

as the 3.0 and 1.4 tops had before (runs/respin.rst). It now takes the 13 ps window of those tops in a setting of its own (flow/rob_top/duplicate_ack.tcl, commit ac33191), and the frozen tops keep 10 ps.

The first sign-off of the 3.0 bank failed the drop, with every other check passed::

    fail drop/VDD: 0.56571 % (at most 0.5), 3.96 mV at clkbuf_leaf_19_core_clk (102.168, 55.89)
    fail drop/VSS: 0.564 % (at most 0.5), 3.95 mV at g_window3_u_window_u_macro_clock_buffer (54.432, 67.5)

Every point over 0.4% lay at x 52.5 to 54.9 um or beyond 101.9 um. The channel's rows end at the east window column's halo (54.97 um), 4.8 um past the last M5 strap that has rails under it, and the east rows end 3.9 um past theirs, while no interior cell is more than 2.7 um from a strap. A clock buffer at such an end is fed along the M1 and M2 rails alone. Three grids were judged at the placement stage's global route:

.. list-table::
   :header-rows: 1

   * - grid
     - die over 100% at placement
     - kept
   * - 1.2 bank's M5 offset (0.3 um)
     - 5.8%, tightest 121%
     - no, drop 0.566%
   * - an extra strap pair at each row end (54.4, 68.4 and 102.1 um)
     - 6.8%, tightest 120%
     - no, its via stacks at every row stand on the M4 tracks into the east window column's pins
   * - the 5.4 um grid at an offset of 2.5 um
     - 5.4%, tightest 119%
     - yes

With the offset every row start and end lies within 2.5 um of a strap pair, with the same number of straps (commit 896db48, 3.0's setting ``m5_strap_offset``). The placed bank has +65.2 ps, the X loop's own worst is +65.2 ps at the context copy, and the final loop has +110.6 ps (``make loop-slack-bank-deep``). The route stage's global route ended 32 gcell edges over the adjusted capacity on M6 (95 before), and detailed routing ended with no violation at every level. The 1.3 and 1.4 floorplans rebuild byte for byte with the new grid setting, whose default is the old offset.

Sign-off
--------

Each configuration was run with ``--record``, the bank before its top, at four or five cores, two or three side by side, and the rows are in commit 4e0042b. Every level gave SIGNOFF PASS. The figures before are those of runs/respin.rst, on the layouts of commit 7972f9e.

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
     - +83.5
     - +104.1
     - +102.1
     - +81.9
     - +108.8
     - +100.4
   * - top setup at SS, ps
     - +91.3
     - +108.8
     - +47.2
     - +75.9
     - +101.0
     - +73.4
   * - bank hold at FF, ps
     - +14.9
     - +14.7
     - +14.3
     - +13.9
     - +14.6
     - +14.1
   * - top hold at FF, ps
     - +14.8
     - +13.4
     - +13.2
     - +12.8
     - +13.6
     - +13.5
   * - bank clock skew, ps
     - 18.0
     - 16.9
     - 25.7
     - 19.1
     - 11.8
     - 11.1
   * - top clock skew, ps
     - 19.5
     - 19.7
     - 24.0
     - 16.1
     - 16.8
     - 20.0
   * - bank drop, %
     - 0.331
     - 0.302
     - 0.405
     - 0.309
     - 0.230
     - 0.260
   * - top drop, %
     - 1.089
     - 1.094
     - 1.240
     - 1.247
     - 0.856
     - 0.855
   * - bank power, mW
     - 27.78
     - 27.92
     - 42.45
     - 42.70
     - 33.91
     - 33.86
   * - top power, mW
     - 127.9
     - 128.4
     - 186.4
     - 187.4
     - 157.08
     - 156.84
   * - synthesized cells, bank and top
     - 20,865 and 7,183
     - 20,915 and 7,282
     - 31,397 and 7,176
     - 31,416 and 7,183
     - 21,063 and 7,273
     - 21,199 and 7,269
   * - mutants caught of 30, bank and top
     - 29 and 29
     - 27 and 29
     - 29 and 29
     - 27 and 29
     - 28 and 29
     - 26 and 29

The 1.3 top's first run compared the island tables of the integration notes with the hand-off of the earlier layouts, because ``make handoff-views-duplicate-ack`` ran after it. The new top placed the tie pairs of the revision byte elsewhere, so the table was written again (commit fda82df), and the top was signed off once more after the hand-off: SIGNOFF PASS with rows equal to those of 4e0042b.

The 1.4 drops and powers are at sustained load. The 1.4 controlled power is 19.86 mW in the bank (28.51 mW, 77.0% of 1.3's, without the read skip's share) and 89.84 mW at the top (124.44 mW, 78.5%). The 1.4 top's worst setup path runs from ``ing_valid[2]`` to a spare register of lane 2 (+73.4 ps), the 3.0 bank's from ``ack_ready`` to the count register of the acknowledgment buffer (+81.9 ps), and the 3.0 top's from ``scan_in[18]`` to the scan input of ``u_bank0`` (+75.9 ps), where the layouts of 7972f9e had +47.2 ps from the banks' scan outputs to the top's ``scan_out`` ports. The bank survivors are the two of the new logic, now caught by r17 and r18, and in 1.4 also the carry term of ``u_first_zero`` that the power bench catches (runs/low_power.rst).

Own checks
----------

``make checks-1.3``, ``checks-3.0`` and ``checks-1.4`` ran on the same build after ``make handoff-views-duplicate-ack``, ``handoff-views-deep`` and ``handoff-views-low-power``. The 8 spare checks passed for each product, and 16 of 16 own checks for 1.3 and 1.4. On 3.0, 15 of 16 passed and ``liberty-true`` failed::

    FAIL: hold of apb_penable: view slack 39.4 ps, flat 45.0 ps, -5.7 ps off at ss

The top's Liberty view is 5.7 ps pessimistic at that port, against the check's 5 ps either way. In flat timing the worst hold path runs from ``apb_penable`` through an input buffer, the AND3 of the write enables and an inverter driving seven loads to ``u_apb_regs.argument0[9]``, 185.6 ps against a clock arrival of 123.3 ps, and the view's hold table gives 49.4 ps where flat timing has 55.0 ps. The session that writes the view times that path as flat timing does (the same cell delays, data at 185.6 ps and clock at 123.3 ps after the edge), and the view's table holds -49.4 ps at zero slew on both pins, where the path gives -55.0 ps, so the difference arises in the timing model's characterization of that arc. Why it differs by that much at this port alone was not traced, and nothing was changed for it. The 3.0 layouts of 7972f9e passed the check within 4.5 ps. ``make pin-tables-1.3`` and ``pin-tables-3.0`` found every edge's table equal to the committed one, and the 1.4 hand-off compared its pin tables with doc/pins/full byte for byte.

.. list-table::
   :header-rows: 1

   * - check
     - 1.3
     - 3.0
     - 1.4
   * - flat setup at SS, ps
     - +70.0
     - +50.3
     - +75.5
   * - flat hold at FF, ps
     - +14.3 (func and shift)
     - +14.1 (func and shift)
     - +14.2 (func and shift)
   * - bank port registers against the top's, ps
     - -9.5 to -1.5
     - +8.5 to +13.8
     - -0.4 to +5.3
   * - clock-path slew at SS, ps
     - 92.7
     - 98.6
     - 92.7
   * - top's Liberty against flat timing, ps
     - within 3.2
     - 5.7, not met (hold of ``apb_penable``); others within 2.6
     - within 4.1
   * - hand-off constraints against sign-off, ps
     - within 0.178
     - within 0.131
     - within 0.094
   * - SLVT cells, bank and top
     - 2.5% and 3.5%
     - 3.9% and 4.3%
     - 2.6% and 1.9%
   * - spare islands, farthest cell, bank and top, um
     - 16.739 and 17.204
     - 16.567 and 16.813
     - 16.564 and 17.185

The 1.3 directed bench passes on the final 1.3 netlists, and with its patches on the final 3.0 and 1.4 netlists (12 of 12 each, least margin 19 cycles). The window cases of the 3.0 bench pass on the final bank netlist and the flat final top (0 of 10 runs failed, ``make deep-bench-netlist``). The counters' deposit testbench reads 117 of 117 on the 1.3 RTL and the final 1.3, 3.0 and 1.4 bank netlists.

Sustained load
--------------

The baseline configurations of release 1.4 were run again on the new 1.3 and 3.0 layouts (``--only power,ir,lvs`` for each bank, then ``--only power,ir`` for each top). The worst points of the tops stay where they were, and their drops moved with the tops' power.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, commit 2a4efda
     - 1.3, commit 7972f9e
     - 1.3, commit 896db48
     - 3.0, commit 2a4efda
     - 3.0, commit 7972f9e
     - 3.0, commit 896db48
   * - bank power, mW
     - 51.05
     - 50.94
     - 51.16
     - 80.89
     - 80.60
     - 80.76
   * - bank drop
     - 0.309%
     - 0.335%
     - 0.308%
     - 0.485%
     - 0.410%
     - 0.366%
   * - top power, mW
     - 225.58
     - 225.27
     - 226.06
     - 345.13
     - 343.93
     - 344.54
   * - top drop on VDD and VSS
     - 1.991% and 1.875%
     - 1.987% and 1.871%
     - 1.995% and 1.879%
     - 1.858% and 2.360%
     - 1.85% and 2.35%
     - 1.856% and 2.356%
   * - summed with the bank's worst
     - 2.300%
     - 2.322%
     - 2.303%
     - 2.845%
     - 2.76%
     - 2.722%

::

    fail drop/VDD: 1.9947 % (at most 1.5), 14 mV at u_bank3 (198.246, 64.257)
    fail drop/VSS: 1.8793 % (at most 1.5), 13.1 mV at u_bank0 (57.414, 179.703)

Both tops still miss the top's 1.5% and the summed 2%, and release 1.4 remains the answer at that load. The 1.3 sum is 2.30% to two places, as on the layouts of 2a4efda, and 0.003 points above it at the third. The 3.0 sum fell to 2.72% with the bank's grid offset, from 2.76% on the layouts of 7972f9e.

Fresh clone
-----------

A fresh clone of commit b31dd15 with an empty build folder, an empty environment and eight threads built the three products (``make gds-top-deep``, ``gds-top-duplicate-ack``, ``gds-top-low-power``). The DEFs and netlists of both levels of 1.3, 3.0 and 1.4 equal those of the working build (SHA-256). No sign-off ran in the clone.

Open and not checked
--------------------

- No release run of the three products has been made with the mended hold, and ``make signoff`` was not run on a fresh clone of these commits (section Fresh clone).
- The 1.3 top's summed drop at sustained load is 0.003 points above that of the layouts of commit 2a4efda (2.303% against 2.300%). The top's grid and bumps are 1.2's, and the bank's power at that load moves by about 0.2 mW between layouts.
- A held report still answers nothing where an event clears the held row's higher bits between the cycle in which the row is chosen and the report's read in R1, as a report chosen by the row search can. No case aims at that window.
- The bench finds the forced slots as cycles in which the lane is held, which the interface does not state as such, and it cannot see from the ports when a pending bit is set, so the rule of one report in every 16 cycles is not checked on its own.
- ``ID`` is unchanged, so a driver cannot tell these layouts from the earlier ones.
- ``make ci`` at commit 0699802 passed 75 of 75 steps in a clean clone with an empty HOME (846 s). Its first run there failed one step, sign-off's mutant check of the 1.0 top on the RTL, with ``the bench did not start: prlimit: failed to execute .../mutants/bench0/test=purge.sh: Text file busy``, an error of the sign-off command's own mutant runner and not of a mutant. The same step passed in the second run, and no cause in the project was found.
- The 3.0 bank's congestion at placement is 5.4% of the die over 100%, against the 2% asked.
- The own check ``liberty-true`` failed on the 3.0 top (section Own checks). The cause was traced and mended in the views' sessions afterwards, with no change to these layouts (runs/timing_views.rst).
