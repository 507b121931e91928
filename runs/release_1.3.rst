Release 1.3
===========

Release 1.3, path duplicates acknowledged as metal revision 0x03 of release 1.2, is released at commit de19ce5. Its release run started from a fresh clone of that commit with ``build`` pointing at an empty folder, on 15 cores with ``THREADS=8``, and every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - passed: every product built, sixteen SIGNOFF PASS with the release bars, the proof and its failing case, the deposit testbench on the 1.1, 2.0, 2.1 and 1.2 bank netlists and with its 1.3 patch on 1.3, with both counter mutants caught, the 1.3 paths through the used spares, the dead-end case, the directed bench of 1.3 on its RTL, synthesis and final netlists (12 cases, least margin 19 cycles) and on the 1.2 RTL and final netlists (9 of 12 cases failed as expected), its bound case (18 bound findings), the duplicates run, the bump-source comparisons of 2.0, 2.1, 1.2 and 1.3, the pin-order and pin-table comparisons, ``checks-eco``, ``checks-compact``, ``checks-2.1``, ``checks-metal-trial``, ``checks-1.2``, ``checks-full-metal-trial``, ``checks-1.3``, the clock-slew cases and the reset-bypass bench with its mutant
     - 139 min 19 s
   * - ``make handoff``
     - passed: 38, 38, 41, 43 and 43 files in the manifests of build/handoff, build/handoff_2.0, build/handoff_2.1, build/handoff_1.2 and build/handoff_1.3, every row naming de19ce5
     - 38 s, the views having been written by ``make signoff``
   * - ``make checks-spares-fails checks-spares-good checks-fails-1.2``
     - passed: every spare case and the three utilization cases failed as expected, and the good cases passed
     - 1 s

The release pass of ``make signoff`` ran each configuration once with ``--release`` in place of ``--record``, so the ``record`` check compared every main figure with the committed rows of runs/signoff.csv, and the file was left unchanged. The runs end::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_counters48: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_counters48: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_compact: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_spares: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_metal_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_metal_trial: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_full: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_full: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rob_bank_full_metal_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_full_metal_trial: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rob_bank_duplicate_ack: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top_duplicate_ack: 32 passed; not applicable: antenna, faults

Nothing was open: ``signoff/pending`` is empty. The 1.3 bump-source comparison, the step that failed the first release run, read the 1.2 top's table::

    bump sources: the 4 sources lines of signoff/rob_top_duplicate_ack.toml are those of build/full/rob_top/reports/bumps.csv

First release run
-----------------

The first release run, of commit 1488d6e, passed every step of the run above but one. ``make signoff`` compared the 1.3 top's bump sources with a bump table in the 1.3 top's build folder, where the metal stage writes none, and so failed with ``No such file or directory: 'build/duplicate_ack/rob_top/reports/bumps.csv'`` after 129 min 2 s. The comparison was a fault of the recipe, not of the layouts. Commit 29f30e1 compares the 1.3 configuration with the 1.2 top's table, which 1.3 keeps, and the run of de19ce5 above is the whole release run of that fix.

Layouts rebuilt
---------------

Every DEF and netlist of the run, of the frozen products, both trials and 1.3, equals that of the first release run byte for byte, which in turn equalled the 1.2 release build, and the 1.3 DEFs and netlists equal those of the working build that made the figures of runs/duplicate_ack.rst. The netlists of 1.0, 1.1, 2.0 and 2.1 have the SHA-256 of their release records (1.0 d4951ab9..., 1.1 6978c619..., 2.0 a0afd0aa..., 2.1 9803f5f4... for ``rob_bank.v``, and the other three files of each as recorded), and the 1.2 hand-off netlists those of runs/release_1.2.rst. The GDS files of 1.2 and 1.3 differ from the earlier runs only in the time stamps of their library and structure headers: with those fields cleared, each equals the GDS of the first release run.

The manifest of ``build/handoff_1.3`` names release ``1.3 (full-size product with spare islands, metal revision 0x03)`` and commit de19ce5 on every row. It lists 43 files: those of the 1.2 hand-off without its two moved-pin tables, and the used-spare and changed-mask tables. The island and metal tables equal the copies in doc/islands/duplicate_ack and doc/metal/duplicate_ack, as sign-off's ``rebuilt`` check of ``rob_top_duplicate_ack`` compared. ``make pin-tables-1.3`` found every edge's table equal to 1.2's.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - SHA-256
   * - ``rob_bank/rob_bank.gds``
     - GDS, with the time stamps of this run
     - ``1f3984f6cb50c4e61275a99efe65ab8d483d47c889507a31e63a3c6b77bf5de0``
   * - ``rob_bank/rob_bank.logic.v``
     - netlist without fill, tap and decap cells
     - ``69067bfb3594d3ea1e6e5dfc1328b27bfe28d80f5df324b795758ebf0958f246``
   * - ``rob_bank/rob_bank.v``
     - netlist
     - ``bd058f8900d0eeab74c27877171b2b6e862b4ce54a66d75edd80f88b1efa35c9``
   * - ``rob_top/rob_top.gds``
     - GDS, with the time stamps of this run
     - ``18f115ad2fa71e38bb04506fbfb69f29ea959d722bc56b8e6cd2f393e72904de``
   * - ``rob_top/rob_top.logic.v``
     - netlist without fill, tap and decap cells
     - ``9537279eb38f36bfeb89ccd7d470d153b98a93252c0d72c27b5d47f11f981874``
   * - ``rob_top/rob_top.v``
     - netlist
     - ``672539ed9943fe41074b0bbb63e36b7e9dbb98ec5bc080145e57f8ba0ac7f4bb``

After the release
-----------------

Commit 3c0b296 changed the directed bench after the release commit: case 5 opens its closed connection again, and ``make duplicate-ack-bench-mutants`` runs the bench on five RTL mutants. On the release build, with the checkout moved to 3c0b296, the bench passed on the 1.3 RTL, synthesis and final netlists with the figures above, failed on the 1.2 RTL and final netlists in the same nine cases, failed its bound case with the same 18 findings, caught all five mutants and failed the comment-only case as it must, in 33 s. The products are unchanged by it.

Not run
-------

``make model`` is not part of ``make signoff`` and ran apart (runs/duplicate_ack.rst). ``make checks-fails`` and ``make checks-fails-compact`` were not run; the 1.1 and compact layouts are those of their releases, where they ran.

Targets against measured figures
--------------------------------

The figures in this section are those of release 1.3, made on the layouts of commit f0e9b03 by the runs in the last column, with the sign-off rows recorded at ed8320f (runs/duplicate_ack.rst). Both release runs, of 1488d6e and of de19ce5, rebuilt the same layouts byte for byte. Release 1.3 is release 1.2 with metal revision 0x03, so most of its figures are 1.2's, and the 1.2 column gives them from runs/release_1.2.rst.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3
     - release 1.2
     - run of the 1.3 figure
   * - path duplicates acknowledged
     - a path duplicate's word with the path's current state within 16m + w + 24 cycles; no word for dropped, above-window or gap records; ``ID`` 0x524F4203
     - 12 of 12 directed cases on the RTL, its synthesis and the final netlists; 61 duplicates answered, least margin 19 cycles
     - fails 9 of 12 cases (no word for a duplicate)
     - ``make duplicate-ack-bench``, ``-synth``, ``-netlist``, ``-1.2``
   * - message model
     - stalls under the 1.2 rule; passes under the 1.3 rule within 5 minutes
     - the 1.2 rule fails with a 13-step counterexample (a lost word, then retransmissions); the 1.3 rule passes, 9,170,866 states in 170 s at 4 threads
     - 
     - ``make model``
   * - metal-only change
     - no cell added, removed, moved or resized; no mask above M4 changed; no wire end without a pin
     - none added, removed, moved or resized; bank M1 to M4 and V1 to V3, top M1 to M3, V1 and V2 changed; M5 and V4 up kept; no dead end
     - 
     - sign-off (frozen, goals); ``make duplicate-ack``
   * - spares used
     - from islands within reach, of the right kind
     - bank an OAI21 and an inverter of island ``spare01`` (full mix, 14.6 um from the centre of the OAI21's inputs); top none
     - 
     - reports/metal_patch.txt; own check spares ties
   * - outlines
     - bank 9,466.0 to 9,466.2 um2; top at most 62,493 um2, aspect ratio at most 1.3
     - 1.2's: bank 9,466.1 um2; top 62,477.2 um2 (255.656 x 244.380 um), 1.05
     - the same
     - sign-off (goals, frozen outline)
   * - channels and spine
     - channels at most 12 um, spine 50 um
     - west and north 12.000 um, east 11.996, south 11.964, middle 11.976, spine 50.004 um
     - the same
     - own check channels
   * - pins
     - equal to 1.2
     - equal on all five edges, order, layers and places
     - equal to 1.1 but for the north edge's 0.060 um
     - ``make pin-tables-1.3``; own check pin-order
   * - bank utilization at the start
     - 56% within 1% at the RTL freeze
     - 56.2% (1.0 freeze netlist in the 1.2 core); 1.3's own synthesis 57.0%, not judged
     - the same
     - own check utilization
   * - setup slack at SS
     - 0 ps or more at 800 MHz
     - bank +112.8 ps, top +62.4 ps, flat +72.4 ps
     - +110.5, +62.4, +72.4 ps
     - sign-off; own check flat-timing
   * - hold slack at FF
     - 0 ps or more
     - bank +14.2 ps, top +14.3 ps, flat +14.5 ps
     - the same
     - sign-off; own check flat-timing
   * - the new path
     - its own slack at SS and FF reported
     - setup +227.0 ps (SS), +706.5 ps (FF); hold +268.5 ps (SS), +123.1 ps (FF)
     - 
     - ``make duplicate-ack-paths``
   * - modes and corners
     - func and shift at SS, TT and FF, the 1.1 port budgets
     - all timed, no negative slack
     - the same
     - sign-off
   * - PLL
     - 13 pins timed in both modes; keep-out clean
     - all 13 in func and shift at SS and FF; no foreign shape or cell
     - the same
     - own checks pll-pins, keepout
   * - static IR drop
     - bank 0.5%, top 1.5%, 2% summed, PLL rail 1.5%
     - bank 0.31%, top 1.09%, 1.40% summed, PLL rail 0.165%
     - the same
     - sign-off; own check pll-ir
   * - clock skew at the top
     - near 2.0's 15.4 ps
     - 16.9 ps
     - the same
     - sign-off
   * - spare islands and share
     - no cell more than 18 um from one; full mix where the reach meets logic; top about 7 to 8% of cells, bank about 1.3%
     - bank 17 islands, farthest cell 16.787 um; top 66 (29 full, 37 channel), 17.237 um; top 7.54% of cells and 5.58% of area, bank 1.38% and 1.05%
     - the same
     - ``make checks-spares`` (distance, region)
   * - unused spares
     - inputs tied, output open; flops on the tree and a chain
     - bank 289 gates and 34 flops, 2 used; top 789 and 58, none used
     - none used
     - ``make checks-spares`` (ties, flops) with the stage's lists
   * - scan chains
     - at most 400 flops, one domain
     - bank 16 of 342 to 343, top 75 of 181 to 343; shift simulation passes
     - the same
     - own checks scan-chains, scan-shift
   * - SLVT cells
     - at most 35% per level
     - bank 5.0%, top 3.6%
     - the same
     - own check slvt
   * - DRC, router violations, LVS
     - none
     - none at either level
     - none
     - sign-off; the stage's check of the patched layout
   * - clock at the bank boundary
     - within 30 ps
     - -4.1 to -1.8 ps at SS, -2.1 to +0.2 at TT, -1.1 to +1.3 at FF
     - the same
     - own check clock
   * - clock-path slew
     - each pin within its Liberty limit at every corner and mode
     - at most 85.2 ps at SS, 56.3 at TT; least margin 162.7 ps
     - the same
     - own check clock-slew
   * - top's Liberty against flat timing
     - within 5 ps
     - within 3.6 ps (scan ports), 0.8 ps elsewhere
     - the same
     - own check liberty-true
   * - hand-off constraints, standalone
     - within 1 ps of sign-off
     - 24 figures within 0.187 ps
     - the same
     - own check handoff-sdc on build/handoff_1.3
   * - testbench, mutants, coverage
     - 3.9, 0.97 and 1.5 records per cycle, latency at most 15; the limits' mutants and coverage
     - 4.000, 0.998 and 2.613 records per cycle, latency 11; lines 100%, branches 99.4% and 99.7%, mutants 29 of 30 at each level
     - the same
     - sign-off, on the patched bench
   * - cost of duplicates
     - none (measured)
     - 3.899 records per cycle with one record in sixteen retransmitted, 4.000 without
     - 
     - ``make duplicate-ack-cost``
   * - 48-bit counters on the netlist
     - 117 of 117 deposit reads
     - 117 of 117 on the 1.3 RTL and bank netlist, with the bench's 1.3 patch
     - 117 of 117
     - ``make counters-deposit-1.3``
   * - power on the workload
     - 
     - bank 27.82 mW, top 128.0 mW with the banks
     - the same
     - sign-off

Open and weak
-------------

The items below stand at the release commit de19ce5 (layouts of f0e9b03, sign-off rows of ed8320f), with the directed bench of commit 3c0b296, which came after it.

- The bound of a duplicate's word, 16m + w + 24 cycles, limits only the cycles in which ``ack_data`` moves no word, because w counts every other word that leaves. While the port is busy in every cycle, as in case 8c of the directed bench (330 of 370 cycles), no latency can miss it, and the interface states no order between the answer and other keys' words.
- At the ports the bench cannot tell which word answers a duplicate: it takes the first word of the key with the owed state or a newer one, and accepts repeats of a key over a window that grows with the other words. Cases 5 and 10 of the bench and its findings for an unknown or falling ``deferred`` fail only on the RTL mutants of ``make duplicate-ack-bench-mutants`` (3c0b296, run on the release build as given in the section After the release), and its bound case fails on the RTL only. No case makes ``deferred`` step by two; that step is proved by ``make counters-proof`` and deposited by the deposit testbench.
- The duplicate's term in the RTL is masked by the event flag, which never meets it in a reachable state; the mask is there so that set and clear stay apart in every state, which the 1.2 netlist's merged pending logic and sign-off's register-by-register equivalence need (runs/duplicate_ack.rst).
- The bank's patch takes the duplicate flag from ``hold6227``, a hold buffer that copies the flag into a scan chain, so that the long wire does not load the flag's own output. A later metal fix must keep that buffer's input and output as they are.
- The 1.3 stage lists the wire ends that a change leaves without a pin, and ``make duplicate-ack`` fails on one; the 1.3 patch avoids the one that moving loads off an M5 net would leave by giving the net a new driver. The 1.2 trial's stage prints the list but does not judge it, and where a lost pin's branch runs above M4 and no new driver can take the net, the stub stays (seen on the 2.1 top in development).
- The deposit testbench on 1.3 sends its duplicates only between ``open`` and ``set_path``, so every word it checks carries ``next_seq`` 0; other values are checked by the sign-off bench's ``edges`` run and the directed bench. The ``duplicates`` run of the 1.3 bench is not among the sign-off runs, whose list is full at twelve, and runs by ``make duplicate-ack-cost``.
- The 1.2 and 2.1 metal trials read ``ID`` 0x524F4203 without the 1.3 rule. They were trials and were never released.
- A retransmission above the window reaches no path step, so under 1.3 too it makes no word, as the interface specifies; a sender whose window runs ahead of the block's can still stall.
- The message model's sender runs are small (one connection, the sender sends only sequence 0, no resets), because fuller ones did not finish within the time limit, and the pipeline model's pending run has one row. The unchanged ``messages`` run takes 213 s at the default eight threads against its 300 s limit. The model rejects words of an earlier session by a field of its own, because the 2-bit generation restarts after a core reset, so a sender that keeps a connection over a core reset could take a stale word; that is a weakness of the system, not of the block.
- The north and south channels of the 1.0 and 1.1 tops are 12.012 um, 12 nm over the 12 um limit, because the banks' y origins were rounded to the nearest point of the M4 grid. Those layouts are frozen, so ``make checks`` and ``make checks-eco`` leave ``channels`` and ``pin-order`` out, and ``make check-channels`` on them fails with that finding. Releases 1.2 and 1.3 meet the limit.
- At sustained load, over the workload's steady window, the 1.3 top's drop is 1.99% on VDD and 1.88% on VSS against 1.5%, and 2.30% summed with the bank's 0.31% against 2%, at 51.05 mW a bank and 225.58 mW at the top. The released figures are whole-run averages (27.82 and 128.0 mW). Found after the release by the 1.4 baseline (runs/low_power.rst); the release stays released, and release 1.4 is its replacement at that load.
- The top's drop at floorplan is judged by OpenROAD's solver, because the router's read about half of it on the same inputs, and its cause was not found (tools/README.rst). Sign-off's drops are the figures of record.
- The top's spares are 7.54% of its cells in 1.2 and 1.3 and 9.95% in 2.1, far over the 2% expected of a level, because the rule covers every channel row and the top's 12,111 cells are spread over 62,477 um2.
- The 1.2 top's first detailed route stopped on 22 end-of-line violations at the pins of two queue SRAMs, which the same SRAM places did not give in 1.0. A scripted round that routes the nets in a violation again with every other wire standing cleared them (runs/full.rst); why the router stopped there was not found.
- The 1.2 bank's route stage keeps 60 ps of setup in hand, which took its SLVT cells from 2.5% to 5.0%. The leakage of the two builds was not compared.
- runs/spares.rst names the ``dropped_count`` increment as the 2.1 bank's worst path at sign-off. It is ``ack_ready`` into ``u_acknowledge_buffer.count[4]`` (+30.2 ps), with ``dropped_count`` next at +33.5 ps (runs/trace_2.1.rst).
- The clock-path slew check has never seen a clock inverter or mux, because the design has none, and it judges the late slew only.
- The lane fences of the real top lie inside the spine, so the region rule's fence test is exercised only by its hand-written case.

The two bank mutants that survive the sign-off bench are in the counters (bit 20 of the ``path_gaps`` sum and ``path_duplicates[36]`` stuck at 0): no bench run can count that far, and the deposit testbench catches both (``make counters-deposit-mutants``, and on the 1.3 RTL with its patch). One top mutant (the core reset synchronizer's test bypass) still survives the sign-off bench, as in 1.0. With it the core reset is asserted one ``core_clk`` edge earlier in function, which changes no output that the interface defines, only ``cpl_data`` and ``ack_data`` while their valids are low. A directed bench of the project's own reads the synchronizer inside the top and catches it on the 1.1 and 2.1 sources, whose reset control 1.2 and 1.3 share (``make reset-bypass-mutant``, tb/README.rst, section Core reset synchronizer). It runs on RTL only, so sign-off keeps listing the mutant. Timing and power through the SRAMs rest on the kit's typical-only views, and those of the PLL on its data-sheet estimates.
