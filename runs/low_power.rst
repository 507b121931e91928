Release 1.4: power at sustained load
====================================

This record holds the baseline of 1.3 and 3.0 at sustained load, the 1.4 changes with their gains, the sizes and placed timing of the 1.4 trial netlist, and the first full pass of both 1.4 levels. Unless a section says otherwise, the runs were made at commit 517a76b and its successors up to this record, whose RTL, settings and scripts give the same layouts, at eight threads. Power is sign-off's over the workload's steady window (4,303 to 9,303 ns, 4,000 cycles) in ``func`` at TT, with 2 mW charged to each SRAM, and the controlled power is ``power_mw`` less 14 mW in a bank (22 mW in the 3.0 bank, which has eleven SRAMs) and 67 mW at the top (99 mW at the 3.0 top).

Baseline at sustained load
--------------------------

``signoff run signoff/rob_bank_duplicate_ack_sustained.toml --only power,ir,lvs`` measured the frozen 1.3 bank, and ``signoff run signoff/rob_top_duplicate_ack_sustained.toml --only power,ir`` the 1.3 top on that run, whose note reads "each rob_bank counts with the 51.05 mW of its own run". The lvs check is in the bank's run because the top takes a bank's power only from a run that read the bank's GDS. A first top run on a bank run without it counted no power for the banks (21.39 mW) and was dropped. The 3.0 layouts were measured the same way (``rob_bank_deep_sustained``, ``rob_top_deep_sustained``). The whole-run figures are those of the released sign-off runs. ``python3 flow/low_power/port_cycles.py build/signoff/NAME`` gives the split and the SRAM port cycles of a bank run.

.. list-table:: Bank
   :header-rows: 1

   * - figure
     - 1.3, whole run
     - 1.3, steady window
     - 3.0, whole run
     - 3.0, steady window
   * - ``power_mw``
     - 27.82
     - 51.05
     - 42.79
     - 80.89
   * - controlled
     - 13.82
     - 37.05
     - 20.79
     - 58.89
   * - clock
     - 2.13
     - 2.30
     - 3.27
     - 3.54
   * - sequential
     - 3.45
     - 4.14
     - 5.75
     - 6.51
   * - combinational
     - 0.37
     - 1.47
     - 0.43
     - 1.93
   * - macro (SRAMs with their charge)
     - 21.87
     - 43.13
     - 33.33
     - 68.91
   * - leakage (within the groups)
     - 0.92
     - 0.92
     - 1.45
     - 1.45
   * - drop, VDD
     - 0.230%
     - 0.236%
     - 0.343%
     - 0.440%
   * - drop, VSS
     - 0.306%
     - 0.309%
     - 0.389%
     - 0.485%

In the steady window each bank takes one record in every cycle (``req_valid`` and ``req_ready`` high throughout), 4,000 records. Every SRAM port of a 1.3 or 3.0 bank is clocked once a record, except the context SRAM's write port (0.069 a record), so a 1.3 bank uses 13.07 port cycles a record and a 3.0 bank 21.07. A window or path SRAM draws 4.44 to 4.46 mW by its Liberty and the context SRAM 2.44 mW, with 2 mW charged to each on top.

.. list-table:: Top
   :header-rows: 1

   * - figure
     - 1.3, whole run
     - 1.3, steady window
     - 3.0, whole run
     - 3.0, steady window
   * - ``power_mw``
     - 128.00
     - 225.58
     - 187.78
     - 345.13
   * - controlled
     - 61.00
     - 158.58
     - 88.78
     - 246.13
   * - each bank as counted
     - 27.82
     - 51.05
     - 42.79
     - 80.89
   * - drop, VDD
     - 1.090%
     - 1.991%
     - 0.986%
     - 1.858%
   * - drop, VSS
     - 1.027%
     - 1.875%
     - 1.250%
     - 2.360%
   * - summed with the bank's worst
     - 1.40%
     - 2.30%
     - 1.64%
     - 2.85%
   * - PLL rail, VDD_PLL and VSS_PLL
     - 0.165%, 0.043%
     - 0.165%, 0.043%
     - 0.165%, 0.043%
     - 0.165%, 0.043%

The top's queue SRAMs draw 2.32 mW each for acknowledgments (read and write ports clocked in half the cycles) and 0.13 mW each for completions, and the PLL 3.0 mW. The top's own cells take about 5.5 mW at sustained load, 2.4% of the whole, so the 1.4 changes stay in the bank.

At sustained load the 1.3 top misses its 1.5% on both supplies and the summed 2%, and the 3.0 top misses 1.5% on VSS and the summed 2%. Both banks stay within 0.5%. These misses are open items of those releases, which stay released (runs/release_1.3.rst, runs/deep.rst).

Saving by change
----------------

The power bench (``make low-power-power-bench``) counts SRAM port cycles per record on its own traffic: four rows in random order as the locked workload has them (case h3), four rows in strict rotation (h2), and records spread over 128 rows (h1). Its figures, and those of the 1.4 sign-off run (``port_cycles.py build/signoff/rob_bank_low_power``), give each change's gain at 2.152 mW for a port clocked once a record.

.. list-table::
   :header-rows: 1

   * - port cycles per record
     - 1.3, sign-off
     - 1.4, sign-off
     - 1.4, h3
     - 1.4, h1 (128 rows)
     - gain on the workload
   * - reads (seven SRAMs)
     - 7.000
     - 2.996
     - 2.980
     - 7.000
     - 8.6 mW, the read skip's share
   * - window writes
     - 4.000
     - 1.015
     - 1.015
     - 1.000
     - 6.4 mW
   * - path writes
     - 2.000
     - 1.000
     - 1.000
     - 1.000
     - 2.2 mW
   * - context writes
     - 0.069
     - 0.069
     - 0.072
     - 1.000
     -
   * - all ports
     - 13.069
     - 5.080
     - 5.067
     - 10.000
     - 17.2 mW

The read skip takes 57.2% of the reads of the sign-off workload and none of h1's, so its share is 4.02 reads a record, 8.65 mW a bank. Release 1.3 gives 13.07 to 14.00 port cycles a record on the same bench runs, and the bench fails on it in 14 of its 15 cases (``make low-power-power-bench-1.3``).

Before routing, ``make placed-power-bank-low-power`` read the power of the placed 1.4 bank and of the placed 1.2 bank that 1.3 keeps, each with its release's steady-window activity from sign-off, in OpenROAD at TT. The placed 1.4 bank drew 17.9 mW (11.9 mW of SRAMs by Liberty) and the 1.2 placement 35.0 mW (29.0 mW of SRAMs), before the clock tree and the 14 mW of charge, a saving of 17.1 mW that sign-off then confirmed.

Trial netlist and placement
---------------------------

``make place-bank-low-power`` synthesized the 1.4 bank and placed it on the 1.2 floorplan. The first synthesis gives 21,171 cells and 5,457 flops (1.3: 20,767 and 5,452), at 56.1% of the 1.2 core, and 16 chains of 343 or 344 flops (``make check-floorplan-bank-low-power``, which passed). The placed bank fills 64.4% of its core, 0.1% of the die is over 100% of what detailed routing can fill, and the placed netlist is equivalent to the first synthesis (``make equiv-placed-bank-low-power``). The top's first synthesis on the placed bank's views gives 7,271 cells and 1,980 flops with 75 scan ports, and ``signoff run signoff/rob_top_low_power.toml --early`` passed on it (``make early-top-low-power-ci``).

Placed at SS with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, the bank has +67.8 ps (the 1.2 bank +57.5 ps) and the top, on the placed bank's views, +75.9 ps (the 1.2 top +66.4 ps). ``make placed-paths-bank-low-power`` gives the new paths beside 1.3's.

.. list-table::
   :header-rows: 1

   * - ends at placement, SS
     - 1.3 (1.2 placement)
     - 1.4
     - worst path of 1.4
   * - window write enables
     - +517.1 ps
     - +121.2 ps
     - from ``u_read.x_from_result`` to ``copy_window_write[1]``
   * - path write enables
     - +309.4 ps
     - +240.7 ps
     - from ``u_read.x_arg0[2]``
   * - read enable
     - +286.6 ps (``r0_valid``)
     - +121.2 ps (``r0_read``)
     - from ``req_valid`` through the row select and three compares
   * - X loop
     - +62.1 ps
     - +73.6 ps
     - to ``u_execute.copy_context[5]``
   * - whole bank
     - +57.5 ps
     - +67.8 ps
     - X loop, from ``x_from_result`` to ``event_base[0]``

Drops at floorplan
------------------

The drop at floorplan was run at the power that the plan expects of 1.4 with no read skipped, 42.5 mW a bank and 191.3 mW at the top. The bank (``make ir-floorplan-bank-low-power``) charges each SRAM the most that a 1.3 SRAM drew in the steady window with 2 mW on top, and its logic the 1.3 run's logic power scaled by cell area, 53.2 mW in all, and reads 0.217% on VDD and 0.233% on VSS, so the bank's grid stays as in 1.2. At the top, trials on the 1.2 top's floorplan gave these drops (the 1.3 bank's views, OpenROAD's solver, which read 7% above sign-off's on the 1.3 top at its sustained power):

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD
     - VSS
   * - 1.2: M8 2 um at 8 um, M9 4 um at 12 um
     - 1.792%
     - 1.633%
   * - M9 5 um at 12 um
     - 1.526%
     - 1.486%
   * - M8 at 6 um
     - 1.465%
     - 1.326%
   * - M9 5 um at 12 um, M8 at 6 um
     - 1.113%
     - 1.230%
   * - the same with M7 1.0 um wide
     - 0.940%
     - 1.112%
   * - M9 4 um at 10 um, M8 at 6 um (1.4)
     - 1.124%
     - 1.089%

The first 1.4 top took 5 um M9 straps, and sign-off's DRC found 41 markers of ``M9.W.5`` (maximum width of M9), which the deck reports for straps wider than 4 um, so the straps went back to 4 um at a 10 um pitch. Pitches below 10 and 6 um would leave less than the 1 um that wide straps need between the nets, and a wider M7 takes tracks from the top's highest signal layer. ``make ir-floorplan-top-low-power`` on the 1.4 top's own floorplan gives the figures of the last row.

First full pass
---------------

``make gds-top-low-power`` built both levels through scan, clock trees, routing, the route-stage ECO, fill and GDS, the top on the bank's final views, in 31 s for the bank and 53 s for the top at eight threads. Global routing ended with no edge over capacity before detailed routing at both levels, and detailed routing with no violation. ``signoff run signoff/rob_bank_low_power.toml --record`` and then ``signoff run signoff/rob_top_low_power.toml --record`` gave SIGNOFF PASS for both, in ``func`` and ``shift`` at SS, TT and FF, and recorded their rows in runs/signoff.csv (commit 8cba698). The first top run, with the 5 um M9 straps, failed DRC on ``M9.W.5`` (section Drops at floorplan) and, because the bank's first run had no rows to compare, levels and record. The bank's layouts did not change between its two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 bank
     - 1.4 bank
     - 1.3 top
     - 1.4 top
   * - setup slack, SS
     - +112.8 ps
     - +99.3 ps
     - +62.4 ps
     - +91.7 ps
   * - worst setup path
     - ``ack_ready`` to the acknowledgment buffer's count
     - ``path_gaps[2]`` to ``path_gaps[47]`` in the counters
     - ``ing_valid[3]`` to a lane spare flop
     - ``ing_valid[1]`` to a lane spare flop
   * - hold slack, FF
     - +14.2 ps
     - +14.6 ps
     - +14.3 ps
     - +13.3 ps
   * - clock skew
     - 14.4 ps
     - 10.8 ps
     - 16.9 ps
     - 15.5 ps
   * - cells (with fill aside)
     - 24,575
     - 25,409
     - 12,111
     - 11,801
   * - cell area
     - 3,930.5 um2
     - 3,981.7 um2
     - 1,750.3 um2
     - 1,724.6 um2
   * - wire length
     - 183,114 um
     - 184,784 um
     - 213,425 um
     - 211,910 um
   * - DRC, router, LVS
     - none
     - none
     - none
     - none
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

Excerpts of the two runs:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.25686 % (at most 0.5), 1.8 mV at g_path1_u_path_u_macro_clock_buffer (79.218, 38.61)
           drop/VSS 0.26314 % (at most 0.5), 1.84 mV at clkbuf_leaf_1_core_clk (40.23, 11.34)
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS rob_bank_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
           note: each rob_bank counts with the 33.81 mW of its own run
   PASS  ir           4 of 4 items passed
           drop/VDD 0.73171 % (at most 1.5), 5.12 mV at u_bank3 (198.246, 64.257)
           drop/VSS 0.85357 % (at most 1.5), 5.98 mV at u_bank1 (57.414, 64.641)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   figures: ... power_mw=156.59 ... controlled_power_mw=89.592 controlled_power_without_skip_mw=124.19
   SIGNOFF PASS rob_top_low_power: 30 passed; not applicable: frozen, antenna, faults

The bank lost 13.5 ps of setup against 1.3, whose placement is 1.2's, and its worst path is now a 48-bit counter's increment. At placement the window write enables lost the most, from +517.1 to +121.2 ps, and they end the flow with room. The top gained 29.3 ps. It is a new placement and route of an unchanged netlist but for the revision ties, and its worst path is still a lane's input.

``make checks-1.4`` ran the project's own checks on the merged 1.4 layouts with 1.2's targets: 15 of 15 checks and 8 of 8 spare checks passed, and with the hand-off of commit b5582f4 16 of 16, ``handoff-sdc`` giving 24 figures within 0.253 ps of sign-off. Flat timing reads +80.5 ps of setup (func, SS) and +13.4 ps of hold (func and shift, FF). The bank's port registers are within +7.7 to +12.9 ps of the top's over SS, TT and FF, the worst clock pin is 93.0 ps at SS against the 125 ps of the plan, the top's Liberty view is within 2.6 ps of flat timing, SLVT takes 5.1% of the bank's cells and 3.6% of the top's, the bank's 16 chains hold 343 or 344 flops and the top's 75 chains 181 to 344, each shifting 64 bits, the channels are 11.964 to 12.000 um, the pins equal the 1.2 tables (which 1.3 keeps) on every edge, and the farthest cell stands 16.809 um from a bank island and 17.323 um from a top island. The start utilization judges the 1.0 freeze netlist in the 1.2 core, 56.2%, and prints the 1.4 synthesis beside it, 57.4% by the check's own count (56.1% by the floorplan check's). ``make low-power-directed-bench``, ``-synth`` and ``-netlist`` ran the 1.3 directed bench on the 1.4 RTL, synthesis and final netlists, 12 of 12 cases each, least margin 19 cycles.

Power and drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 bank
     - 1.4 bank
     - 1.3 top
     - 1.4 top
   * - ``power_mw``
     - 51.05
     - 33.81
     - 225.58
     - 156.59
   * - clock
     - 2.30
     - 2.17
     - 2.35
     - 2.38
   * - sequential
     - 4.14
     - 4.11
     - 1.92
     - 1.92
   * - combinational
     - 1.47
     - 1.61
     - 1.21
     - 1.15
   * - macro (SRAMs and banks with their charge)
     - 43.13
     - 25.92
     - 220.09
     - 151.14
   * - controlled
     - 37.05
     - 19.81 (53.5%)
     - 158.58
     - 89.59 (56.5%)
   * - controlled without the read skip's share
     -
     - 28.46 (76.8%)
     -
     - 124.19 (78.3%)
   * - goal, 80% of 1.3's
     -
     - 29.64
     -
     - 126.86
   * - drop, VDD
     - 0.236%
     - 0.257%
     - 1.991%
     - 0.732%
   * - drop, VSS
     - 0.309%
     - 0.263%
     - 1.875%
     - 0.854%
   * - summed with the bank's worst
     -
     -
     - 2.30%
     - 1.12%
   * - PLL rail
     -
     -
     - 0.165%
     - 0.165%

The goals hold at both levels without the read skip's share, by 1.2 mW in the bank and 2.7 mW at the top, and are in both configurations as goals of the project's own (``controlled_power_mw``, ``controlled_power_without_skip_mw``). The skip's share is taken from the power bench as 8.65 mW a bank. The bank's registers and clock draw what 1.3's do, and its logic 0.14 mW more for the enables and compares. The drops meet every limit at sustained load: the bank's 0.26% against 0.5%, the top's 0.85% against 1.5% on the resized grid, 1.12% summed against 2%, and the PLL rail 0.165% against 1.5%.

Survivors
~~~~~~~~~

The bank's mutant draw leaves four survivors. ``u_input.r0_read`` stuck at 1 and the carry term of ``u_first_zero`` through two full words change only which SRAM ports are clocked, or a word that the locked bench's traffic never clears that way; the power bench catches both (``make low-power-power-bench-mutants``, cases i1 and i2 and every case for the read). The two counter mutants are 1.3's and need a count that no bench run reaches; the deposit testbench on the 1.4 RTL catches both (``make low-power-counters-deposit``: 117 of 117 reads on the RTL, 4 and 8 failed reads on the mutants) and reads 117 of 117 on the final 1.4 bank netlist (``make low-power-counters-deposit-netlist``).

The top's draw leaves the reset synchronizer's test bypass, as in every release (``make reset-bypass-mutant``), and the mailbox's idle flag with ``|pending_next`` stuck at 0, which the 1.3 draw did not take. That mutant keeps the idle flag high for one or two core cycles after a command is taken. The APB side already holds ``busy`` by its request flag for the whole command, and its abort needs the flag to fall and rise again, so no port or register that the interface defines can differ. A directed bench of the project's own (checks/low_power/mailbox_idle_tb.sv) drives a command under APB and core resets at swept offsets, with the APB clock drifting through every phase of the core clock at 800 to 400 MHz, and judges ``busy``, ``aborted``, the results and the counters. It passes on the 1.4 RTL (``make low-power-mailbox-idle``, 13 cases), fails on two other changes of the same line (``make low-power-mailbox-idle-fails``), and with the survivor gives the same 15,586 lines of port and register traces as without it, although the mutant's flag differs in 1,606 core cycles and reaches the APB domain's synchronizer 8 times (``make low-power-mailbox-idle-survivor``). That is shown by simulation and by the argument above, not by a proof.

RTL freeze
~~~~~~~~~~

Both levels signed off with their first layouts, the goals and drops hold with margin, and no report calls for a further RTL change, so the 1.4 RTL is frozen at low_power/rtl.patch as committed in 517a76b (doc/plan.rst, section RTL freeze of release 1.4).

make signoff with release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a fresh clone of commit a2647d0 beside the locked files, with an empty build folder, at eight threads, from 21:32 to 00:45 (193.7 min). It rebuilt every product, gave SIGNOFF PASS for all twenty configurations with ``--record``, and passed every later step, among them ``checks-1.4`` (16 of 16 and 8 of 8), the power bench with its 1.3 case and mutants, the unread-data runs and the 1.3 directed bench on the 1.4 RTL and netlists. The rows that it wrote to runs/signoff.csv equal the committed ones (394 rows, none changed), ``signoff lock`` passed and the clone stayed clean. The 1.4 DEFs and netlists equal those of the working build that gave the figures above, and every DEF and netlist of the frozen releases, 1,754 files, equals the 3.0 release run's byte for byte (SHA-256). The mailbox and counters benches of commit 57478a5 came after a2647d0 and ran on the working build (section Survivors).

Open
~~~~

- No release run of 1.4 has been made, so no run has judged it with the release bars.
- The read skip's share is a constant of the goals, 8.65 mW a bank from the power bench's cases h1 and h3, not a figure of each sign-off run.
- The drops at floorplan were taken at the power with no read skipped (191.3 mW at the top, 1.12% and 1.09%), which no sign-off run measures: sign-off's 0.73% and 0.85% are at the workload's 156.6 mW, with the skip. A sign-off run on traffic spread over many rows would need a workload that the locked bench does not have.
- The mailbox survivor at the top is shown unobservable at the ports by simulation and an argument, not by a proof (section Survivors).
