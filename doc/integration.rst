Integration notes
=================

The reorder buffer is handed to chip integration as one hard block, ``rob_top``, which holds four copies of the hard partition ``rob_bank`` and the PLL ``u_pll``. Every figure below comes from the layout of commit and run named in runs/index.rst, and is rebuilt by ``make signoff``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - file in the build
   * - GDS of the top, with the banks and the kit's cells merged
     - ``make gds-top``
     - ``build/rob_top/6_final.gds``
   * - GDS, abstract LEF and Liberty (SS, TT, FF) of the bank
     - ``make final-bank``
     - ``build/rob_bank/6_final.gds``, ``build/rob_bank/final/``
   * - final netlists and SPEF of both levels
     - ``make final-bank gds-top``
     - ``build/rob_bank/6_final.{v,spef}``, ``build/rob_top/6_final.{v,spef}``
   * - constraints by mode
     - committed
     - ``sdc/rob_top.func.sdc``, ``sdc/rob_top.shift.sdc``, ``sdc/rob_bank.sdc``
   * - PLL abstract, timing views and model
     - ``views/pll/rob_pll_views.tcl``
     - ``views/pll/``

The PLL has no GDS. Its LEF, Liberty and model were written from its data sheet and are estimates: the analog team's views replace them. Its cell must be placed at the origin given below, north up, with its pins on the north edge toward the clock root.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top die
     - 255.656 x 244.440 um, aspect ratio 1.05
   * - bank die
     - 90.828 x 104.220 um, core at 56% starting utilization
   * - ``u_bank0`` (north-west)
     - (12.000, 128.208), R0
   * - ``u_bank1`` (south-west)
     - (12.000, 12.012), MX
   * - ``u_bank2`` (north-east)
     - (152.832, 128.208), MY
   * - ``u_bank3`` (south-east)
     - (152.832, 12.012), R180
   * - ``u_pll``
     - (116.448, 4.992), R0, with a 5 um keep-out on every layer
   * - routing layers
     - banks M1 to M6; top M1 to M7 for signals, M8 and M9 for power

Pin order
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order (west and east from south to north, north and south from west to east)
   * - west
     - lane 0 at the north channel mouth, lanes 1 and 2 at the middle mouth, lane 3 at the south mouth; each lane's ``ing_valid``, ``ing_ready`` and 128 data bits spread over about 30 um
   * - east
     - ``ack_data[63:0]``, ``ack_ready``, ``ack_valid``, ``cpl_valid``, ``cpl_ready``, ``cpl_data[63:0]``, at the east middle channel
   * - north
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - south
     - ``scan_out`` and ``scan_in`` in pairs west of the PLL keep-out, then ``ref_clk``, ``core_clk_out``, ``core_rst_n``, ``test_mode`` and ``scan_en``

The exact coordinates are in the DEF's PINS section, which the floorplan script places by query from the settings in ``flow/rob_top/settings.tcl``.

Clock
-----

The core clock is made by the PLL from ``ref_clk`` and leaves on ``core_clk_out`` from the root buffer at ``CLKOUT``. At SS, ``core_clk_out`` arrives 61 ps after ``CLKOUT`` and the port registers 293 ps after it, so a neighbour's tree from ``core_clk_out`` to its interface registers must add 232 ps at SS, within 30 ps. At FF the port registers are clocked 178 ps after ``CLKOUT``; the arrival of ``core_clk_out`` at FF was not measured. The 61 ps was measured on the layout before the last clock change, which did not touch the root.

Power
-----

``VDD`` and ``VSS`` are fed from bumps on M9 at a 50 um pitch (38 feed points each, listed in ``signoff/rob_top.toml``). ``VDD_PLL`` and ``VSS_PLL`` come from one bump each above the PLL. The top's share of the static IR-drop limit is 1.5% and each bank's 0.5%. Power by the kit's Liberty is 4.4 mW for an SRAM at 800 MHz with both ports busy, and the PLL draws 3 mW.

Budgets of the bank
-------------------

Every bank port is registered next to its pin. Inputs and outputs are budgeted at half the core period on each side of the bank boundary, counted from the mean clock arrival at the bank's port registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. The bank's registers at its pins are clocked 0.8 to 3.0 ps before the top's registers that face them at SS and 0.1 to 2.2 ps after them at FF.
