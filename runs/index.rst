Runs
====

Each row is a run that decided something; its record gives the paths, the cause and the fix. Slacks are at SS for setup and at FF for hold, in ps. Overflow is global routing overflow, and DRC counts router and deck violations. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - 0f5c261
     - bank
     - synthesis
     - -43.7 (estimate)
     - -724.5
     -
     -
     -
     - 3,103 of cells
     - bank_synthesis.rst
   * - first placement
     - 0f5c261
     - bank
     - placement
     - +76.3
     - 0
     -
     - 0
     -
     - 9,084 (87.2 x 104.2)
     - bank_layout.rst
   * - layout at the 56% outline
     - 92dbbc9
     - bank
     - GDS
     - +37.8
     - 0
     - +9.4
     - 0
     - 0
     - 9,466 (90.8 x 104.2)
     - bank_layout.rst
   * - placement on a bank placeholder
     - ff2d09b
     - top
     - placement
     - +188.0
     - 0
     -
     - 0
     -
     - 60,697 (248.3 x 244.4)
     - top_layout.rst
   * - route with crosstalk cures
     - 133c511
     - top
     - detailed route
     -
     -
     -
     - 0
     - 523
     - 62,493
     - top_layout.rst
   * - layout on the bank's final views
     - 133c511
     - top
     - GDS
     - +111.0
     - 0
     - +12.1
     - 0
     - 0
     - 62,493 (255.7 x 244.4)
     - top_layout.rst
   * - first whole sign-off
     - a2f28ef
     - both
     - sign-off, FAIL
     - +29.7 bank, +90.7 top
     - 0
     - +12.8 bank, +12.7 top
     - 0
     - 0 (lvs wells 124 at the top)
     - 9,466 and 62,493
     - signoff.rst
   * - sign-off
     - 7923d47, bench 7c72c61
     - both
     - SIGNOFF PASS
     - +29.7 bank, +90.7 top
     - 0
     - +12.8 bank, +12.7 top
     - 0
     - 0
     - 9,466 and 62,493
     - signoff.rst
   * - top balanced to the bank's port registers
     - affe8f2
     - top
     - SIGNOFF PASS
     - +90.8
     - 0
     - +12.7
     - 0
     - 0
     - 62,493
     - signoff.rst
   * - PLL control registers, first clean rebuild
     - a9ab348
     - both
     - sign-off, FAIL
     - +32.8 bank, +57.7 top
     - 0
     - +10.9 bank, +13.6 top
     - 0
     - 0 (slew over at 15 bank pins, 1 top pin)
     - 9,466 and 62,493
     - closure.rst
   * - clean make signoff
     - 1ca4785
     - both
     - SIGNOFF PASS, 12 of 12 own checks
     - +29.7 bank, +67.3 top
     - 0
     - +12.8 bank, +13.5 top
     - 0
     - 0
     - 9,466 and 62,493
     - closure.rst
   * - release 1.0
     - 767acc2
     - both
     - SIGNOFF PASS with --release
     - +29.7 bank, +67.3 top
     - 0
     - +12.8 bank, +13.5 top
     - 0
     - 0
     - 9,466 and 62,493
     - release.rst
   * - first bank ECO, carry from bit 31's next value
     - (not committed)
     - bank
     - ECO placement
     - -557.8 (estimate)
     -
     - -5.2
     - 0
     -
     - 9,466
     - eco_1.1.rst
   * - bank ECO, trial sign-off runs
     - a80213b
     - bank
     - sign-off, FAIL (frozen, equiv, parasitics)
     - +23.6 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - 0
     - 9,466
     - eco_1.1.rst
   * - ECO of release 1.1
     - a80213b
     - both
     - SIGNOFF PASS
     - +28.8 bank, +67.4 top
     - 0
     - +9.1 bank, +13.5 top
     - 0
     - 0
     - 9,466 and 62,493
     - eco_1.1.rst
   * - release 1.1
     - 7c3a54b
     - both, 1.0 and 1.1
     - SIGNOFF PASS with --release at all four configurations
     - +28.8 bank, +67.4 top
     - 0
     - +9.1 bank, +13.5 top
     - 0
     - 0
     - 9,466 and 62,493
     - release_1.1.rst
   * - compact bank, first synthesis
     - a435277
     - bank
     - synthesis
     - -155.4 (estimate)
     - -17,909.7
     -
     -
     -
     - 3,147 of cells, 64.0% start
     - bank_compact.rst
   * - compact bank floorplan, window datapath 30 and 25 um
     - a435277
     - bank
     - placement, trial global route
     - +59.4 and +57.0
     - 0
     -
     - 0 and 0
     -
     - 8,386
     - bank_compact.rst
   * - compact top, drop at floorplan, 1.1 and compact bump maps
     - a435277
     - top
     - floorplan
     -
     -
     -
     -
     -
     - 57,425
     - top_compact_ir.rst
   * - compact bank, first sign-off
     - a435277, before its ECO stage
     - bank
     - SIGNOFF FAIL (slew on the scan_en tree, 29 pins at 0.329 ns)
     - +75.0
     - 0
     - +13.9
     - 0
     - 0
     - 8,386
     - bank_compact.rst
   * - compact top, test_mode tree at fanout 16 and 12
     - ed1389d
     - top
     - final (5 buffers at 0.321 to 0.334 ns, then none)
     - +86.2, then +75.1 (flow's timer)
     - 0
     - +14.1, then +13.5
     - 0
     - 0
     - 57,425
     - top_compact.rst
   * - sign-off of the compact derivative
     - 186cbe0
     - both
     - SIGNOFF PASS at rob_bank_compact and rob_top_compact (top again at f9613bb)
     - +75.0 bank, +95.5 top
     - 0
     - +13.9 bank, +13.5 top
     - 0
     - 0
     - 8,386 and 57,411
     - bank_compact.rst, top_compact.rst
   * - release 2.0
     - 167094b
     - both, 1.0, 1.1 and 2.0
     - SIGNOFF PASS with --release at all six configurations
     - +75.0 bank, +95.5 top
     - 0
     - +13.9 bank, +13.5 top
     - 0
     - 0
     - 8,386 and 57,411
     - release_2.0.rst
   * - first 2.1 top, islands near the cells of the first placement
     - bfab6aa
     - top
     - final (a hold buffer 91.4 um from an island)
     -
     -
     -
     - 713
     - 74 left
     - 57,411
     - spares.rst
   * - 2.1 top, island centres off the banks, then placement thinned at the middle channel's ends
     - ac4b96f, f40fce6
     - top
     - route (229 and 256 tracks over, not closed), then final
     - +6.9 at route, +62.9 final (flow's timer)
     - 0
     - +11.9
     - 6
     - 0
     - 57,411
     - spares.rst
   * - sign-off of release 2.1
     - f40fce6
     - both
     - SIGNOFF PASS at rob_bank_spares and rob_top_spares
     - +30.2 bank, +94.2 top
     - 0
     - +13.5 bank, +10.2 top
     - 1 bank, 6 top
     - 0
     - 8,386 and 57,411
     - spares.rst
   * - metal-only trial
     - f40fce6
     - both
     - SIGNOFF PASS at rob_bank_metal_trial and rob_top_metal_trial
     - +27.6 bank, +94.2 top
     - 0
     - +13.5 bank, +10.2 top
     -
     - 0
     - 8,386 and 57,411
     - metal_trial.rst
   * - release 2.1
     - b4a5f2e (make signoff at fbc6435)
     - both, 1.0, 1.1, 2.0, 2.1 and the trial
     - SIGNOFF PASS with --release at all ten configurations
     - +30.2 bank, +94.2 top
     - 0
     - +13.5 bank, +10.2 top
     - 1 bank, 6 top
     - 0
     - 8,386 and 57,411
     - release_2.1.rst
   * - trace of 2.1's open points
     - d71544f
     - both
     - replays of the 2.0 and 2.1 stages, no layout written
     - 
     - 
     - 
     - 
     - 
     - 
     - trace_2.1.rst
   * - release 1.2 build
     - b06c590 (recorded at 7dcf930)
     - both
     - SIGNOFF PASS at rob_bank_full and rob_top_full
     - +110.5 bank, +62.4 top
     - 0
     - +14.2 bank, +14.3 top
     - 1 bank, 0 top
     - 0
     - 9,466 and 62,477
     - full.rst
   * - 1.2 metal-only trial
     - b06c590 (recorded at 7dcf930)
     - both
     - SIGNOFF PASS at rob_bank_full_metal_trial and rob_top_full_metal_trial
     - +110.7 bank, +62.4 top
     - 0
     - +14.2 bank, +14.3 top
     -
     - 0
     - 9,466 and 62,477
     - full_metal_trial.rst
   * - release 1.2
     - c888614
     - both, 1.0, 1.1, 2.0, 2.1, 1.2 and both trials
     - SIGNOFF PASS with --release at all fourteen configurations
     - +110.5 bank, +62.4 top
     - 0
     - +14.2 bank, +14.3 top
     - 1 bank, 0 top
     - 0
     - 9,466 and 62,477
     - release_1.2.rst
   * - 1.3 metal revision 0x03
     - f0e9b03 (recorded at ed8320f)
     - both
     - SIGNOFF PASS at rob_bank_duplicate_ack and rob_top_duplicate_ack
     - +112.8 bank, +62.4 top
     - 0
     - +14.2 bank, +14.3 top
     -
     - 0
     - 9,466 and 62,477
     - duplicate_ack.rst
   * - release run of 1.3
     - 1488d6e
     - both, 1.0, 1.1, 2.0, 2.1, 1.2, both trials and 1.3
     - SIGNOFF PASS with --release at all sixteen configurations; make signoff failed in the 1.3 bump-source comparison, a recipe fault fixed in 29f30e1
     - +112.8 bank, +62.4 top
     - 0
     - +14.2 bank, +14.3 top
     -
     - 0
     - 9,466 and 62,477
     - release_1.3.rst
   * - 3.0 first synthesis
     - a97ddbf
     - bank, top
     - synthesis
     -
     -
     -
     -
     -
     - bank 7,750 of cells and SRAMs; 31,319 bank cells, 7,179 top cells
     - deep.rst
   * - 3.0 bank placement, eight floorplan trials
     - dfb80f8
     - bank
     - placement and global route
     - +61.9 (loop +69.6)
     - 0
     -
     - 0, 6.0% of the die over 100%
     -
     - 14,348 (103.8 x 138.2)
     - deep.rst
   * - 3.0 top placement, scan pin order by bank
     - 40ab9c0
     - top
     - placement and global route
     - +29.5 (-5.7 before)
     - 0
     -
     - 1 track
     -
     - 87,975 (281.6 x 312.4)
     - deep.rst
   * - 3.0 sign-off
     - 40ab9c0 (recorded at 6d92cd7)
     - both
     - SIGNOFF PASS at rob_bank_deep and rob_top_deep
     - +113.6 bank, +75.0 top
     - 0
     - +14.1 bank, +13.9 top
     - 108 tracks over the adjusted capacity at the bank's route stage, all with free tracks
     - 0
     - 14,348 and 87,975
     - deep.rst
   * - 3.0 bank congestion, three placement attempts
     - 3e7c10d
     - bank
     - placement and global route
     - +61.9 to +77.0 (loop +68.7 to +104.0)
     - 0
     -
     - 0, 5.5 to 6.0% of the die over 100% (2% asked); frozen placement kept
     -
     - 14,348
     - deep.rst
   * - 3.0 clock branches at the midpoint, sign-off
     - 81403fa (recorded at 3e7c10d)
     - both
     - SIGNOFF PASS at rob_bank_deep and rob_top_deep, die-area goals met
     - +111.3 bank, +83.7 top, +44.7 flat
     - 0
     - +14.2 bank, +13.4 top, +14.0 flat
     - 47 tracks over the adjusted capacity at the bank's route stage, all with free tracks
     - 0
     - 14,348 and 87,975
     - deep.rst
   * - release run of 3.0
     - 09cde94
     - both
     - eighteen SIGNOFF PASS with the release bars, LOCK PASS
     - +111.3 bank, +83.7 top, +44.7 flat
     - 0
     - +14.2 bank, +13.4 top, +14.0 flat
     -
     - 0
     - 14,348 and 87,975
     - release_3.0.rst
   * - 1.3 and 3.0 at sustained load (baseline of 1.4)
     - e9e6917
     - both
     - power, drop and GDS check of the frozen layouts over the steady window
     -
     -
     -
     -
     -
     - 1.3 bank 51.05 mW, top 225.58 mW, top drop 1.99% (over 1.5%); 3.0 bank 80.89 mW, top 345.13 mW, top drop 2.36%
     - low_power.rst
   * - 1.4 trial netlist, placement
     - 517a76b
     - both
     - placement and global route, drops at floorplan
     - +67.8 bank, +75.9 top (1.2: +57.5, +66.4)
     - 0
     -
     - 0, 0.1% of the die over 100%
     -
     - 9,466 and 62,477; top drop at floorplan 1.12% (1.79% on the 1.2 grid)
     - low_power.rst
   * - 1.4 first top with 5 um M9 straps
     - 517a76b
     - top
     - sign-off
     - +91.7
     - 0
     - +13.3
     - 0
     - 41 markers of M9.W.5; straps back to 4 um at a 10 um pitch
     - 62,477
     - low_power.rst
   * - 1.4 sign-off
     - 607d0fd (recorded at 8cba698)
     - both
     - SIGNOFF PASS at rob_bank_low_power and rob_top_low_power, power goals met
     - +99.3 bank, +91.7 top, +80.5 flat
     - 0
     - +14.6 bank, +13.3 top, +13.4 flat
     - 0
     - 0
     - 9,466 and 62,477; bank 33.81 mW, top 156.59 mW, top drop 0.85%
     - low_power.rst
   * - make signoff with 1.4
     - a2647d0
     - all
     - twenty SIGNOFF PASS from a fresh clone, every later step passed, LOCK PASS
     - +99.3 bank, +91.7 top (1.4)
     - 0
     - +14.6 bank, +13.3 top (1.4)
     -
     - 0
     - frozen DEFs and netlists equal the 3.0 release run (1,754 files)
     - low_power.rst
   * - report-order and APB cut-off bench
     - 840d77e
     - top
     - RTL of 1.3, 3.0, 1.4: 27 of 27; without fixes/rtl.patch 20 of 27 fail
     -
     -
     -
     -
     -
     -
     - respin.rst
   * - 1.3 by the whole flow
     - 4aac905
     - both
     - GDS, top balanced +7.0 ps with 6 pads
     -
     -
     -
     -
     - 0
     - 9,466 and 62,477
     - respin.rst
   * - 1.4 and 3.0 tops, clock balance
     - f768519
     - top
     - tree stage: swing between -14.3 and +11.2 ps with 12 pads; window 13 ps, +11.2 and -11.8 ps
     -
     -
     -
     -
     -
     -
     - respin.rst
   * - sign-off of 1.3, 3.0 and 1.4 with the report order
     - 6a50f0f
     - both
     - six SIGNOFF PASS; 16 of 16 own checks each
     - +83.5 bank, +47.2 top (worst, 1.3 bank and 3.0 top)
     - 0
     - +13.2 (3.0 top)
     - route stage 95 gcell edges on M6 (3.0 bank), 0 to 2 elsewhere
     - 0
     - 9,466, 62,477, 14,348 and 87,975
     - respin.rst
   * - make signoff with the report order
     - 7972f9e
     - all
     - twenty SIGNOFF PASS from a fresh clone (last eleven side by side), rows equal to the committed ones, LOCK PASS
     - +83.5 bank, +47.2 top (worst)
     - 0
     - +13.2
     -
     - 0
     - DEFs and netlists of 1.3, 3.0 and 1.4 equal the working build
     - respin.rst
   * - report bench, a held row's higher path cleared behind the forced slot
     - 21ae177
     - top
     - RTL of 1.3, 3.0, 1.4: 32 of 32; with the row held on the flag alone r12 to r15 fail, 44 cycles against 40
     -
     -
     -
     -
     -
     -
     - report_hold.rst
   * - 1.3 top, clock balance
     - ac33191
     - top
     - tree stage: -13.7 ps after 12 pads; window 13 ps
     -
     -
     -
     -
     -
     -
     - report_hold.rst
   * - 3.0 bank, drop at the row ends
     - 896db48
     - bank
     - sign-off drop 0.566% at a row end; strap pairs at the row ends 6.8% over 100% at placement; grid offset 2.5 um 5.4%, drop 0.309%
     - +65.2 (placed)
     - 0
     -
     - 5.4% of the die over 100% at placement
     -
     - 14,348
     - report_hold.rst
   * - report bench, order cases and mutants
     - 8ff5f86
     - top
     - 34 of 34 on the RTL and netlists of 1.3, 3.0 and 1.4; seven mutants fail
     -
     -
     -
     -
     -
     -
     - report_hold.rst
   * - sign-off of 1.3, 3.0 and 1.4 with the mended hold
     - 4e0042b
     - both
     - six SIGNOFF PASS; 16 of 16 own checks for 1.3 and 1.4, 15 of 16 for 3.0 (liberty-true)
     - +73.4 top (1.4), +81.9 bank (3.0)
     - 0
     - +12.8 (3.0 top)
     - route stage 32 gcell edges on M6 (3.0 bank)
     - 0
     - 9,466, 62,477, 14,348 and 87,975
     - report_hold.rst
   * - timing views with the gate inputs one by one
     - d89f58a
     - both
     - hand-off views of 1.3, 3.0 and 1.4; 16 of 16 own checks for each, liberty-true within 2.1 ps on 3.0 (5.7 ps before); checks-fails-3.0 24 of 24
     -
     -
     -
     -
     -
     -
     - timing_views.rst

runs/releases.rst gives every release with its commit, sign-off configurations and record. runs/signoff.csv holds the figures of the last sign-off runs. It is written by ``signoff run --record`` and compared by the check ``record``.
