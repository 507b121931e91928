Release 2.1 build (spare islands)
=================================

Release 2.1 is the compact product with spare islands at both levels, a revision byte at the top and its test-input trees repaired before the clock tree (doc/plan.rst, Release 2.1). Both levels are built by the whole flow into build/spares, with flow/rob_bank/spares.tcl and flow/rob_top/spares.tcl over the compact settings. The runs below were made at eight threads. The final figures come from the layouts of commit f40fce6, the sign-off runs ``build/signoff/rob_bank_spares`` and ``build/signoff/rob_top_spares`` made with ``--record`` on them, and ``make checks-2.1``. The release run of b4a5f2e rebuilt the same layouts byte for byte (runs/release_2.1.rst).

.. image:: layout_spares.png
   :width: 440

The 2.1 top with its banks in place and the spare islands of both levels in magenta (``make picture-spares``); bank_spares.png shows the bank's 16 islands alone.

Islands
-------

The first 2.1 top covered only the rows within 4 um of a cell of the first placement, and its check of the finished layout failed::

    FAIL spares distance: rob_top: farthest cell hold4669 at 91.443 um from island spare18 (at most 18 um)

The repairs after placement put port and hold buffers into every channel, where no cell stood at the first placement. Both levels now cover every row. The first bank build of the same day failed as well (34.0 um, 3,194 cells over 18 um), because the island cells counted the window channel's partial blockage as taken and were pushed out of the window datapath. Island cells now keep off partial blockages only at the top, where those blockages hold the strips in front of the SRAM pins.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spare cells
     - spare area
     - farthest cell from an island
   * - ``rob_bank``
     - 16
     - 320, 1.30% of the logic cells
     - 38.96 um2, 1.00% of the logic cell area
     - 16.714 um
   * - ``rob_top``
     - 62
     - 1,240, 9.22% of the logic cells
     - 150.96 um2, 7.88% of the logic cell area
     - 17.339 um

The top's cells and island centres by region, from its final DEF:

.. list-table::
   :header-rows: 1

   * - region
     - cells (spares left out)
     - islands
   * - spine
     - 8,706
     - 24
   * - middle channel
     - 1,315
     - 7
   * - west channel
     - 421
     - 10
   * - north channel
     - 368
     - 6
   * - south channel
     - 249
     - 7
   * - east channel
     - 160
     - 8

Congestion at the ends of the middle channel
--------------------------------------------

Every top, 2.0's too, has its tightest routing where the middle channel meets the spine, next to the banks' pins. The trial global route of the route stage was read after each change, and detailed routing was let run only once it was nearly free of overflow.

.. list-table::
   :header-rows: 1

   * - top
     - island centres off the banks
     - placement at the junctions
     - overflow at global route
     - detailed route
   * - 2.0 (no islands)
     - 
     - 
     - 15 tracks
     - closed
   * - first 2.1
     - none
     - 
     - 713 tracks on 712 edges
     - 74 violations left, not closed
   * - 2.1
     - 4 um of the bank
     - 
     - 7 tracks
     - closed
   * - 2.1 on the bank with held test trees
     - 4 um of the bank
     - 
     - 229 tracks on 219 edges
     - 56 violations left, not closed
   * - 2.1 on the bank with held test trees
     - 8 um of the banks' pins
     - 
     - 256 tracks on 250 edges
     - 72 violations left, not closed
   * - 2.1, final
     - 8 um of the banks' pins
     - 40% within 8 um
     - 6 tracks on 6 edges
     - closed

The congestion markers of the failed builds lay at x 88 to 96 um and y 112 to 128 um, and moving the islands off the corner did not clear them once the bank's views had changed. The markers named bank port nets and the cells around them, so the placement itself was thinned there: the top holds global placement to 40% within 8 um of each end of the middle channel, and takes the blockages off before legalization. Setup slack at the route stage fell from +25.0 to +6.9 ps with it, and the routed-database stage brought it back to +62.9 ps in the flow's own report.

Test-input trees
----------------

Both levels repair the ``scan_en`` and ``test_mode`` trees at placement with the case analysis lifted, to 25% below the 320 ps limit, and hold every cell of them by dont_touch afterwards. The routed-database stage of each level releases them for a repair with the case analysis lifted, as a safeguard. The aim was that it repair nothing. It repaired three drivers:

.. list-table::
   :header-rows: 1

   * - level
     - found by the safeguard
     - worst pin before, case analysis lifted, SS
     - repair
   * - ``rob_bank``
     - 1 slew violation
     - ``rebuffer1465/A`` 380.5 ps, on the net of ``rebuffer1461`` (``INVx1``, 13 inverters of the ``scan_en`` tree)
     - 1 cell resized
   * - ``rob_top``
     - 2 slew violations
     - ``rebuffer1301/A`` 375.0 ps, ``scan_en_tree21187/A`` 372.1 ps
     - 2 cells resized

The nets were within 240 ps in the repair's estimate at placement and came to 372 to 381 ps routed, so the placement estimate of these spread nets falls far short, and a margin alone does not answer it. This is listed as open. After the safeguard the stages' reports with the case analysis lifted are empty, and sign-off's electrical check passed at both levels.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank_spares``
     - ``rob_top_spares``
     - 2.0 (bank, top)
   * - verdict
     - PASS, 28 checks
     - PASS, 30 checks
     - PASS, PASS
   * - setup slack at SS
     - +30.2 ps
     - +94.2 ps
     - +75.0, +95.5 ps
   * - hold slack at FF
     - +13.5 ps
     - +10.2 ps
     - +13.9, +13.5 ps
   * - IR drop
     - 0.28%
     - 1.02%
     - 0.29%, 1.02%
   * - power on the workload
     - 27.77 mW
     - 128.2 mW
     - 27.74, 127.5 mW
   * - clock skew
     - 11.8 ps
     - 28.6 ps
     - 12.2, 15.4 ps
   * - placed cells
     - 24,554
     - 12,459
     - 
   * - mutants (all, control)
     - 96.7%, 95.0%
     - 96.7%, 100%
     - the same

The bank's worst setup path is the one of 2.0, the 48-bit increment of ``dropped_count``, and its data arrives 41 ps later in the flow's report. The cause was not studied. It meets timing with 30.2 ps to spare. (Correction, from runs/trace_2.1.rst: at sign-off the bank's worst path is ``ack_ready`` into ``u_acknowledge_buffer.count[4]`` at +30.2 ps, and the ``dropped_count`` increment is next at +33.5 ps. The trace names the route stage's repair as the cause of the loss.)

Not checked here
----------------

The own checks of the release (``make checks-2.1``) and the flat timing of the merged layout are in runs/release_2.1.rst. The routing resources that the islands take from the channels were not measured apart from the overflow above.
