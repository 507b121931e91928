Integration notes
=================

The reorder buffer is handed to chip integration as one hard block, ``rob_top``, which holds four copies of the hard partition ``rob_bank``, four queue SRAMs and the PLL ``u_pll``. These notes describe release 1.1, whose banks count to 48 bits (see the interface document, Counters). Every figure below comes from the ``make signoff`` of its commit 7c3a54b (run records runs/eco_1.1.rst and runs/release_1.1.rst), its sign-off runs ``build/signoff/rob_bank_counters48`` and ``build/signoff/rob_top_counters48``, its ``make checks-eco``, and the ``make handoff`` that followed it on the same build. Release 1.1 keeps every port, pin, outline and placement of release 1.0, so views of 1.0 and 1.1 can be swapped without changes around the block.

Views
-----

``make handoff`` builds the layouts of release 1.1 where they are out of date and writes every hand-off view into ``build/handoff``, with a ``MANIFEST`` that lists each file with its level, kind, corner or mode, SHA-256, release and the commit it was built from. ``make handoff-1.0`` writes those of release 1.0 into ``build/handoff_1.0``.

.. list-table::
   :header-rows: 1

   * - view
     - ``rob_top``
     - ``rob_bank``
     - ``rob_pll``
   * - GDS
     - ``rob_top/rob_top.gds``, banks and kit cells merged
     - ``rob_bank/rob_bank.gds``
     - none
   * - abstract LEF
     - ``rob_top/rob_top.lef``
     - ``rob_bank/rob_bank.lef``
     - ``rob_pll/rob_pll.lef``
   * - Liberty
     - ``rob_top/rob_top_{ss,tt,ff}.lib``
     - ``rob_bank/rob_bank_{ss,tt,ff}.lib``
     - ``rob_pll/rob_pll_{ss,tt,ff}.lib``
   * - netlist
     - ``rob_top/rob_top.v``, and ``rob_top.logic.v`` without fill, tap and decap cells
     - ``rob_bank/rob_bank.v``, ``rob_bank.logic.v``
     - ``rob_pll/rob_pll_model.v`` (behavioral)
   * - parasitics
     - ``rob_top/rob_top.spef``
     - ``rob_bank/rob_bank.spef``
     -
   * - constraints
     - ``rob_top/rob_top.{func,shift}.{ss,tt,ff}.sdc``, standalone
     - ``rob_bank/rob_bank.{func,shift}.{ss,tt,ff}.sdc``, standalone
     -
   * - pin order
     - ``pins/rob_top_{west,east,north,south}.rst``
     - ``pins/rob_bank_east.rst``
     -

Each Liberty file is written in a layout session of its own, from constraints without driving cells, with the inputs of a gate taken one by one, as sign-off's timer takes them, also where they carry one signal. The bank's Liberty files are written so from the bank's final layout for the hand-off, and the top's are written with those. The bank's views that the top's layout and sign-off read were written with such inputs switching together, and hold the bank's setup, hold and minimum-period constraints up to 6.6 ps higher, never lower; they are not handed off. The kit's extraction rules hold one model, so one SPEF serves every corner. The PLL has no GDS, and its LEF, Liberty and model were written by ``views/pll/rob_pll_views.tcl`` from its data sheet figures. They are estimates, which the PLL's own views replace.

The top's Liberty is timed against ``core_clk_out``. Its arcs were measured from the PLL output with the output slew that the PLL gives it and moved to ``core_clk_out`` by its arrival there, so ``core_clk`` must be created on the instance's ``core_clk_out`` pin, at a load near the 4 fF of the budgets. The view must be timed with the design-wide derates of 0.95 and 1.05, as the top times the bank's views, because its delay arcs are written without them. It leaves out the minimum period and pulse width of ``core_clk``, the clock tree latency and any arc from ``core_rst_n`` to the reset synchronizers. The own check ``liberty-true`` compared each port group's setup and hold slack at SS and FF with flat timing of both final netlists and found them within 3.9 ps (the scan ports) and within 0.8 ps elsewhere.

Outline and placement
---------------------

Coordinates are the lower left corner of each instance in um, in the top's DEF.

.. list-table::
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - top die
     - 255.656 x 244.440 um, aspect ratio 1.05
     -
   * - ``u_bank0`` (north-west)
     - (12.000, 128.208)
     - N
   * - ``u_bank1`` (south-west)
     - (12.000, 12.012)
     - FS
   * - ``u_bank2`` (north-east)
     - (152.832, 128.208)
     - FN
   * - ``u_bank3`` (south-east)
     - (152.832, 12.012)
     - S
   * - ``u_cpl_queue0.u_sram.u_macro``
     - (120.432, 130.608)
     - FN
   * - ``u_cpl_queue1.u_sram.u_macro``
     - (138.800, 130.608)
     - N
   * - ``u_ack_queue0.u_sram.u_macro``
     - (120.432, 80.208)
     - FN
   * - ``u_ack_queue1.u_sram.u_macro``
     - (138.800, 80.208)
     - N
   * - ``u_pll``
     - (116.448, 4.992)
     - N

The bank die is 90.828 x 104.220 um, its core started at 56% utilization from the frozen netlist, and its seven SRAMs stand inside it as follows, in the bank's own coordinates.

.. list-table::
   :header-rows: 1

   * - SRAM
     - origin
     - orientation
   * - ``u_context.u_macro``
     - (1.184, 1.104)
     - FN
   * - ``g_window[0].u_window.u_macro``, ``g_window[1].u_window.u_macro``
     - (1.184, 34.704), (1.184, 68.304)
     - FN
   * - ``g_window[2].u_window.u_macro``, ``g_window[3].u_window.u_macro``
     - (39.472, 34.704), (39.472, 68.304)
     - N
   * - ``g_path[0].u_path.u_macro``, ``g_path[1].u_path.u_macro``
     - (47.984, 34.704), (47.984, 68.304)
     - FN

Banks route on M1 to M6. The top routes signals on M1 to M7 and carries power on M8 and M9.

The PLL stands at the south end of the spine, north up, with its pins on its north edge toward the clock root. Its keep-out reaches 5 um beyond its outline on every layer, from (111.448, 0) to (151.448, 39.992). The own check ``keepout`` found no foreign shape or cell inside it, only the 44 shapes and vias of the PLL's own nets. The top's LEF carries the keep-out as obstructions on M1 to M8.

Pin order
---------

The tables in doc/pins are generated by ``flow/handoff/pins.py`` from the final DEFs, and sign-off proves them equal to the ones that ``make handoff`` writes. They give each pin's layer, position along its edge and order.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - content, in order (west and east from south to north, north and south from west to east)
   * - ``rob_top`` west
     - 520
     - M4
     - the four ingress lanes, lane 3 at the south channel mouth, lanes 1 and 2 at the middle mouth and lane 0 at the north mouth, each with ``ing_valid``, ``ing_ready`` and 128 data bits over about 30 um
   * - ``rob_top`` east
     - 132
     - M4
     - completions and acknowledgments at the east middle channel
   * - ``rob_top`` north
     - 83
     - M5
     - APB
   * - ``rob_top`` south
     - 155
     - M5
     - the scan ports in pairs west of the PLL keep-out, then ``ref_clk``, ``core_clk_out``, ``core_rst_n``, ``test_mode`` and ``scan_en``
   * - ``rob_bank`` spine edge
     - 267
     - M4
     - every bank port, on the edge that faces the spine (east in the bank's own orientation)

Clocking
--------

``core_clk`` is made by the PLL from ``ref_clk`` (100 MHz) and leaves on ``core_clk_out`` from the root buffer at ``CLKOUT``. The neighbours' interface registers must be clocked from ``core_clk_out`` through a chip-level tree that adds the difference between the two delays below, within 30 ps, so that the port budgets hold as stated from the mean clock arrival at this block's port registers. The delays come from the own check ``clock``, flat with both final netlists and parasitics in ``func``.

.. list-table::
   :header-rows: 1

   * - corner
     - ``CLKOUT`` to the top's 707 port registers, mean (range)
     - ``CLKOUT`` to ``core_clk_out``
     - to be added by the neighbours' tree
   * - SS
     - 294.8 ps (284.8 to 303.1)
     - 60.4 ps
     - 234.4 ps
   * - TT
     - 220.6 ps (211.7 to 227.3)
     - 45.7 ps
     - 174.9 ps
   * - FF
     - 178.6 ps (170.5 to 185.8)
     - 37.3 ps
     - 141.3 ps

Inside the block the registers of each bank at its boundary are clocked within 5.1 ps of the top's registers that face them at SS (-0.9 to -5.1 ps), and within 2.5 ps at TT and 2.0 ps at FF. Sign-off gives the top a skew of 18.7 ps and a skew of 10.4 ps at the port registers, and the bank 29.1 ps and 8.1 ps (14.5 ps and 7.2 ps in release 1.0, before the ECO's registers joined the counters' clock gates). ``apb_clk`` and ``ref_clk`` have trees of their own, and ``ref_clk`` clocks only the PLL's reference and its 16 control registers.

Supplies
--------

``VDD`` and ``VSS`` are fed from bumps on M9 at a 50 um pitch, 38 feed points each, whose positions are listed under ``[power]`` in ``signoff/rob_top.toml``. The top's grid has straps of 2.0 um on M8 at an 8 um pitch and of 4.0 um on M9 at a 12 um pitch, and stops at the PLL keep-out. ``VDD_PLL`` and ``VSS_PLL`` come from one bump each above the PLL, at (133.448, 11.992) and (130.448, 19.992), on 2.0 um M9 straps of their own. The banks carry their grid up to M6, which the top joins from M7.

The static IR-drop limit of 2% is shared as 0.5% inside a bank and 1.5% on the top grid. The drops were computed with each SRAM charged 2 mW more than its Liberty gives on the workload, so that every SRAM carries at least the 2 mW that the requirements assume, and with the PLL at its 3 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - power
     - drop
     - share
   * - bank ``VDD`` and ``VSS`` (one bank)
     - 27.7 mW, of which 21.9 mW in its seven SRAMs (2.7 and 3.2 mW each)
     - 0.19% and 0.24%
     - 0.5%
   * - top ``VDD`` and ``VSS``
     - 127.5 mW with the four banks, the top's SRAMs at 2.1 to 2.7 mW each
     - 1.09% and 1.02%
     - 1.5%
   * - bank and top, summed
     -
     - 1.32%
     - 2%
   * - ``VDD_PLL`` and ``VSS_PLL``
     - 3.0 mW
     - 0.165% and 0.043%
     - 1.5%

Port budgets
------------

Every input and output is budgeted from the mean clock arrival at the port registers of its clock, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, input and output
   * - ``ing_*``
     - ``core_clk``
     - 625 ps
   * - ``cpl_*``
     - ``core_clk``
     - 500 ps
   * - ``ack_*``
     - ``core_clk``
     - 560 ps
   * - ``apb_*``
     - ``apb_clk``
     - 4.5 ns
   * - ``scan_in``, ``scan_out`` 0 to 73
     - ``core_clk`` (``ref_clk`` through the bypass in shift)
     - half the period
   * - ``scan_in``, ``scan_out`` 74
     - ``apb_clk``
     - half the period

Every bank port is registered next to its pin, except ``core_clk``, ``test_mode``, ``scan_en`` and the scan ports, and is budgeted at half the core period on each side of the bank boundary (``rob_bank/rob_bank.func.*.sdc``).

Constraints
-----------

The constraints in the hand-off stand alone. Each file holds one level in one mode at one corner, with the clocks, case analysis, derates, port environment and exceptions of the project's constraints for that mode, and with every port delay as a number. No script is sourced. Times are in ps and loads in fF, the units of the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - file
     - level and mode
   * - ``rob_top/rob_top.func.{ss,tt,ff}.sdc``
     - ``rob_top`` in function
   * - ``rob_top/rob_top.shift.{ss,tt,ff}.sdc``
     - ``rob_top`` in scan shift, with ``core_clk`` taken from ``ref_clk`` through the PLL bypass
   * - ``rob_bank/rob_bank.func.{ss,tt,ff}.sdc``
     - ``rob_bank`` in function, with the budgets that the top was timed against
   * - ``rob_bank/rob_bank.shift.{ss,tt,ff}.sdc``
     - ``rob_bank`` in scan shift

Every budget counts from the mean clock arrival at the registers of its clock. Sign-off takes the mean as the clock arrival at the register nearest to it, and times the maximum delay of a budget against that register's late arrival and the minimum against its early arrival. The files therefore give each input delay as its budget plus that arrival and each output delay as its budget minus it. A 625 ps budget of the top's ``core_clk`` at SS becomes input delays of 916.50 and 250.07 ps and output delays of 333.50 and -250.07 ps. The arrival is counted from the clock's source (``u_pll/CLKOUT`` for ``core_clk`` at the top), because a timer adds the latency of a generated clock up to its source by itself. ``core_clk`` therefore has the same arrival in both modes, although it comes through the PLL bypass in shift.

Each number holds at its own corner only, with the 5% derates of the files and the hand-off's parasitics, so every corner has files of its own. The registers and arrivals that ``make handoff-views`` found on the layouts of release 1.1 are the following, the same in both modes. At the top they are those of release 1.0, and in the bank the ECO's registers moved the mean.

.. list-table::
   :header-rows: 1

   * - level and clock
     - corner
     - register nearest the mean arrival
     - late arrival
     - early arrival
   * - ``rob_bank``, ``core_clk``
     - SS
     - ``u_read.x_segment_bit[122]$_DFF_P_``
     - 206.17 ps
     - 176.28 ps
   * -
     - TT
     - ``u_pending.completion_pending[67]$_SDFFE_PP0P_``
     - 150.10 ps
     - 128.36 ps
   * -
     - FF
     - ``u_completion_buffer.entry_data[0][10]$_DFFE_PP_``
     - 119.77 ps
     - 101.12 ps
   * - ``rob_top``, ``core_clk``
     - SS
     - ``u_cpl_merge.out_word[25]$_DFFE_PP_``
     - 291.50 ps
     - 250.07 ps
   * -
     - TT
     - ``u_ack_queue0.spare_word[2]$_DFFE_PP_``
     - 219.85 ps
     - 185.74 ps
   * -
     - FF
     - ``u_ack_merge.spare_word[16]$_DFFE_PP_``
     - 178.04 ps
     - 150.81 ps
   * - ``rob_top``, ``apb_clk``
     - SS
     - ``u_apb_regs.result[50]$_SDFFE_PP0P_``
     - 119.19 ps
     - 102.79 ps
   * -
     - TT
     - ``u_apb_regs.command_connection[0]$_SDFFE_PP0P_``
     - 85.42 ps
     - 73.83 ps
   * -
     - FF
     - ``u_apb_regs.result[56]$_SDFFE_PP0P_``
     - 66.68 ps
     - 57.96 ps

The bounds of one core period from ``core_rst_n`` and from ``u_pll/LOCK`` ignore clock latency, and with it sign-off drops the register's arrival from the output delays on those paths. The function files of the top therefore bound the paths from these two to the ``core_clk`` outputs again, to the period less the late arrival (958.50 ps at SS, 1030.15 ps at TT and 1071.96 ps at FF).

``make handoff-views`` writes the files. It extracts each level's parasitics from its final DEF with OpenROAD's extractor, the kit's rules and the kit's via resistances, as sign-off extracts them, and hands that SPEF off. The router's own extraction, which the layouts carry, gave the median net 14% more capacitance in the bank and 12% more at the top. A session of OpenROAD's timer for each level, mode and corner then reads the final DEF, the corner's Liberty, that SPEF and the project's constraints with sign-off's helper, as sign-off reads them, and records the register that the helper chose and its arrival. It reads the kit's sequential libraries as sign-off does, without the ``when`` condition on the clock gates' first CLK to GCLK fall arc. With that condition the timer passes no edge through a gate whose test enable is held by case analysis, as shift holds ``test_mode`` high, so the registers behind the gates had no clock arrival and the helper chose other registers in shift. ``flow/handoff/constraints.py`` then writes the mode's constraints with the sourced file in line, the clocks propagated and the numbers in place of the helper.

The own check ``handoff-sdc`` times each level's hand-off netlist, SPEF and standalone files in the router's timer with the kit's own libraries, one corner to a session, and compares the worst setup and hold slack of each mode and corner with those of the sign-off runs. The sessions take the inputs of a gate one by one, as sign-off's timer does, because the router's timer by itself takes the inputs that carry one signal as switching together. The shift files that it times count their port delays from the registers that func chose at the same corner, so that both modes of a corner count from one register. It fails on any figure more than 1 ps apart. On the layouts and sign-off runs of release 1.1, before those two changes to the sessions and the shift files, ``make handoff-views`` and ``make checks-eco`` gave the following, with every figure within 0.74 ps of sign-off's.

.. list-table::
   :header-rows: 1

   * - level and mode
     - corner
     - setup, files
     - setup, sign-off
     - hold, files
     - hold, sign-off
   * - ``rob_bank`` func
     - SS
     - 28.763 ps
     - 28.844 ps
     - 29.838 ps
     - 29.788 ps
   * - ``rob_bank`` func
     - TT
     - 209.942 ps
     - 210.056 ps
     - 18.254 ps
     - 18.296 ps
   * - ``rob_bank`` func
     - FF
     - 302.190 ps
     - 302.207 ps
     - 9.085 ps
     - 9.075 ps
   * - ``rob_bank`` shift
     - SS
     - 4403.763 ps
     - 4403.844 ps
     - 29.838 ps
     - 29.788 ps
   * - ``rob_bank`` shift
     - TT
     - 4584.942 ps
     - 4585.056 ps
     - 18.254 ps
     - 18.296 ps
   * - ``rob_bank`` shift
     - FF
     - 4677.190 ps
     - 4677.206 ps
     - 9.085 ps
     - 9.075 ps
   * - ``rob_top`` func
     - SS
     - 66.859 ps
     - 67.366 ps
     - 51.378 ps
     - 51.325 ps
   * - ``rob_top`` func
     - TT
     - 233.892 ps
     - 234.172 ps
     - 28.952 ps
     - 28.922 ps
   * - ``rob_top`` func
     - FF
     - 321.018 ps
     - 321.264 ps
     - 13.434 ps
     - 13.471 ps
   * - ``rob_top`` shift
     - SS
     - 695.279 ps
     - 695.553 ps
     - 51.378 ps
     - 51.325 ps
   * - ``rob_top`` shift
     - TT
     - 785.513 ps
     - 785.710 ps
     - 28.952 ps
     - 28.922 ps
   * - ``rob_top`` shift
     - FF
     - 834.818 ps
     - 835.554 ps
     - 13.434 ps
     - 13.471 ps

The differences are the router's timer's own. On release 1.0, OpenROAD's timer, which sign-off runs, gave sign-off's figures within 0.005 ps from the same files, and the worst slack from every input port and to every output port within 0.005 ps of the project's constraints with the helper. Only these worst slacks were compared, not every path.

Test
----

Each of the 75 chains holds one clock domain: 64 bank chains of 332 to 365 flops on ``scan_in`` and ``scan_out`` 0 to 63 (16 for each bank, six of which took the 128 registers that the ECO of release 1.1 added), 10 top core chains of 175 or 176 flops on 64 to 73, and one APB chain of 207 flops on 74. The scan flops drive their successors from QN, so a chain of n flops inverts n times. Every flop but the 16 PLL control registers on ``ref_clk`` is on a chain, and those stay off so that shift never toggles a PLL pin.

Test mode is entered after a core reset: ``core_rst_n`` high, then ``test_mode`` high, then at least eight ``ref_clk`` cycles, after which ``BYPASS`` has passed ``ref_clk`` to ``core_clk``. ``scan_en`` then selects shift, at 100 MHz. ``core_rst_n`` must stay high while ``test_mode`` is high, in shift and in capture. ``test_mode`` also opens every clock gate and lets ``core_rst_n`` and ``apb_presetn`` pass the reset synchronizers of ``core_clk`` and ``apb_clk``. Test mode is left through a core reset (``core_rst_n`` falls, then ``test_mode``, then ``core_rst_n`` rises), which returns ``PLL_CONTROL`` and ``PLL_CONFIG`` from shifted data to their reset values. Until then the PLL is held in reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 40 ns, with ``apb_clk`` and ``ref_clk`` running
     - the core domain, ``PLL_CONTROL`` and ``PLL_CONFIG``, and the PLL, which is held in reset at once, also with ``ref_clk`` stopped, and relocks in 32 ``ref_clk`` cycles after the release
   * - ``apb_presetn``
     - 40 ns
     - the APB registers but ``PLL_CONTROL`` and ``PLL_CONFIG``
   * - loss of lock
     - as long as lock is low
     - the core domain

The interface document, section Resets, gives what each domain sees.

Estimates
---------

Timing through the SRAMs rests on the kit's typical-only SRAM views, which the constraints derate by twice the cells' derate at every corner. The PLL's timing, power and pins rest on the project's views from its data sheet figures. Sign-off's power comes from the kit's SRAM Liberty on the workload, and the IR drops above add 2 mW to each SRAM.

Compact derivative
------------------

Release 2.0 is a second product with the function of release 1.1 in smaller outlines. Its sources are those of release 1.1, built by the whole flow from synthesis, and the module names stay ``rob_top`` and ``rob_bank``. Ports, clocks, modes, port budgets, the reset and test sequences, and the order and layers of the pins along every edge are those of release 1.1, so the same connections and constraints around the block serve both products. The plan derives the outlines (section Release 2.0: the compact derivative), and the outlines, placements and pins below are taken from the final DEFs of ``make gds-top-compact``.

``make handoff-2.0`` builds the compact layouts where they are out of date and writes their views into ``build/handoff_2.0``, with the same files and names as the hand-off of release 1.1. Its ``MANIFEST`` gives the release as ``2.0 (compact derivative)``. ``make handoff`` writes both products, release 1.1 first.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - top die
     - 255.656 x 244.440 um (62,493 um2), aspect ratio 1.05
     - 234.924 x 244.380 um (57,411 um2), aspect ratio 1.04
   * - bank die
     - 90.828 x 104.220 um (9,466 um2)
     - 80.460 x 104.220 um (8,386 um2)
   * - ``u_bank2`` and ``u_bank3`` origins
     - (152.832, 128.208), (152.832, 12.012)
     - (142.464, 128.160), (142.464, 11.964)
   * - queue SRAM origins, x
     - 120.432 and 138.800
     - 110.064 and 128.432
   * - ``u_pll`` origin
     - (116.448, 4.992)
     - (106.080, 4.992)
   * - PLL keep-out
     - (111.448, 0) to (151.448, 39.992)
     - (101.080, 0) to (141.080, 39.992)
   * - ``VDD`` and ``VSS`` bump columns
     - 50 um pitch
     - 46.98 um pitch
   * - ``VDD_PLL`` and ``VSS_PLL`` bumps
     - (133.448, 11.992), (130.448, 19.992)
     - (123.080, 11.992), (120.080, 19.992)

The bank is cut at its spine edge. Its seven SRAMs keep the origins and orientations of release 1.1 in the bank's own coordinates, and the core narrows to 1,450 sites (78.30 um), so the logic beside the SRAM columns is denser. The core started at 64.0% utilization, from the 3,147.0 um2 of cells of the first synthesis of ``make final-bank-compact`` and the SRAMs' 1,966.3 um2. The banks keep their orientations, ``u_bank0`` and ``u_bank1`` keep their origins, and every bank keeps its y origin. The spine keeps its 50 um width and every channel its 12 um, so the spine (92.460 to 142.460 um) and all that stands in it move 10.368 um west with the west banks' cut. The east banks' origin is snapped to the 0.048 um M4 grid, and the die ends 12 um east of them.

The west and east edges are 0.06 um shorter, because the banks snap toward the middle channel and the die ends 12 um past the north banks, and their pins keep the positions of release 1.1, as do the pins on the bank's spine edge. The north and south edges are 20.732 um shorter. Their pins keep order, layer and spacing, and lie 10.368 um further west with the spine. The tables in doc/pins/compact are generated by ``flow/handoff/pins.py`` from the compact final DEFs, and the compact top's sign-off configuration compares them with the ones that ``make handoff-2.0`` writes. ``make pin-order-compact`` compares them with the tables of release 1.1. It fails on any difference in the pins, their order or their layers along an edge, and on any changed position on the top's west and east edges and on the bank's spine edge. On the committed tables it gave the following.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order and layers
     - positions
   * - ``rob_top`` west
     - 520
     - as in release 1.1
     - as in release 1.1
   * - ``rob_top`` east
     - 132
     - as in release 1.1
     - as in release 1.1
   * - ``rob_top`` north
     - 83
     - as in release 1.1
     - every pin moved 10.368 um west
   * - ``rob_top`` south
     - 155
     - as in release 1.1
     - every pin moved 10.368 um west
   * - ``rob_bank`` spine edge
     - 267
     - as in release 1.1
     - as in release 1.1

The compact top has its own bump map, because at the 50 um pitch of release 1.1 the east ``VSS`` column would fall off the narrower die. ``VDD`` and ``VSS`` bumps stand in five columns per net at a 46.98 um pitch, with centres from x = 11.745 um for ``VDD`` and 35.235 um for ``VSS``, in the rows of release 1.1 at y = 25 um and every 50 um above. Each net has 24 bumps, none over the PLL keep-out, with 34 ``VDD`` and 48 ``VSS`` feed points on the M9 straps under them, listed under ``[power]`` in ``signoff/rob_top_compact.toml``. The PLL pair keeps one bump each over the PLL's supply pins.

The clock delays, skews, drops, scan chains and hand-off registers in the other sections are those of release 1.1, and they do not hold for the compact layouts. Those of the compact derivative come from its own sign-off runs, ``build/signoff/rob_bank_compact`` and ``build/signoff/rob_top_compact``, and its neighbours' clock tree must be matched to its own ``CLKOUT`` delays.

Release 2.1
-----------

Release 2.1 is the compact product of release 2.0 made ready for fixes in metal and via masks alone, with spare cells at both levels and a revision byte at the top. The plan derives it (section Release 2.1: the compact product ready for metal-only changes). Nothing changes at the ports, pins or outline. Port names, budgets, clocks, modes, the reset and test sequences, the outlines, the places of the banks, SRAMs and PLL, and the bump map are those of release 2.0, so the same connections, constraints and bumps around the block serve both products. The spare flops lengthen the scan chains, to 342 or 343 flops in each bank chain and 188 or 189 in each core chain of the top, with the APB chain at 207 (``build/spares/*/reports/scan_chains.txt``). The clock delays, skews, drops, chains and hand-off registers in the sections above are those of release 1.1, and the figures of release 2.1 come from its own sign-off runs, ``build/signoff/rob_bank_spares`` and ``build/signoff/rob_top_spares``.

``make handoff-2.1`` builds the 2.1 layouts where they are out of date and writes their views into ``build/handoff_2.1``, with the files and names of the other hand-offs. Its ``MANIFEST`` gives the release as ``2.1 (compact product with spare islands)``. The pin tables are written under the 2.0 product's name, and ``make pin-tables-2.1`` compares them with the tables in doc/pins/compact, line by line after the generator line, and then each edge's pins, order, layers and positions. On the tables that the 2.1 hand-off wrote from the layouts of commit f40fce6 it found all five edges equal to those of release 2.0.

``ID`` reads 0x524F4202 in release 2.1, as in 1.1 and 2.0. Its low byte counts the metal revisions of the block (see the interface document, APB registers), so a metal fix of 2.1 reads 0x524F4203 or more, and a driver that tests for 48-bit counters compares the low byte against 0x02 or more.

Spare islands
~~~~~~~~~~~~~

Every island holds the same cells, named after its number NN (two digits or more) and placed around its centre. The combinational spares have every input on the island's tie-low net ``spareNN_low`` and no net on their output, and carry dont_touch. The spare flops have D on that net, CLK on a leaf of the core clock tree, SE on the ``scan_en`` tree and SI and QN on a scan chain.

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - cell
   * - inverter
     - ``spareNN_inv_0``, ``spareNN_inv_1``
     - ``INVx1_ASAP7_75t_R``
   * - inverter
     - ``spareNN_inv_2``
     - ``INVx2_ASAP7_75t_R``
   * - buffer
     - ``spareNN_buf_0``, ``spareNN_buf_1``
     - ``BUFx2_ASAP7_75t_R``
   * - buffer
     - ``spareNN_buf_2``
     - ``BUFx4_ASAP7_75t_R``
   * - delay
     - ``spareNN_delay_0``
     - ``HB4xp67_ASAP7_75t_R``
   * - NAND2
     - ``spareNN_nand2_0``, ``spareNN_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
   * - NOR2
     - ``spareNN_nor2_0``, ``spareNN_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
   * - AOI21
     - ``spareNN_aoi21_0``
     - ``AOI21x1_ASAP7_75t_R``
   * - AOI22
     - ``spareNN_aoi22_0``
     - ``AOI22x1_ASAP7_75t_R``
   * - OAI21
     - ``spareNN_oai21_0``
     - ``OAI21x1_ASAP7_75t_R``
   * - OAI22
     - ``spareNN_oai22_0``
     - ``OAI22x1_ASAP7_75t_R``
   * - AO22, in place of a 2:1 mux, which the kit lacks
     - ``spareNN_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
   * - XOR2
     - ``spareNN_xor2_0``
     - ``XOR2x2_ASAP7_75t_R``
   * - flop
     - ``spareNN_flop_0``, ``spareNN_flop_1``
     - ``SDFHx1_ASAP7_75t_R``
   * - tie-low
     - ``spareNN_tie``, driving ``spareNN_low``
     - ``TIELOx1_ASAP7_75t_R``

The bank has 16 islands (320 spare cells, 32 of them flops) and the top 62 (1,240 cells, 124 flops). The tables below give each island's centre, as the placement stage reports it, and the box around its 20 cells as placed, in um, in the level's own coordinates. ``flow/spares/islands.py`` writes them from the final DEFs into ``build/handoff_2.1/islands`` when ``make handoff-2.1`` runs, and the top's sign-off configuration compares them with the copies in doc/islands. The bank's coordinates are those of its own DEF, so in ``u_bank1`` (FS), ``u_bank2`` (FN) and ``u_bank3`` (S) the islands stand where the instance's orientation takes them.

.. include:: islands/rob_bank.rst

.. include:: islands/rob_top.rst

Revision byte
~~~~~~~~~~~~~

Each bit of the low byte of ``ID`` is a pair of tie cells under ``u_apb_regs``, a tie-high ``u_revision_bitN.u_high`` (``TIEHIx1_ASAP7_75t_R``) and a tie-low ``u_revision_bitN.u_low`` (``TIELOx1_ASAP7_75t_R``) 0.162 um east of it, fixed beside the gate that reads the bit. The bit's net is on one of the two, and the other drives a net with no load. The pairs stand at these origins in the top's DEF. Release 2.1 has bit 1 on its tie-high and the other seven on their tie-lows.

.. include:: islands/revision_bits.rst

Metal fixes
~~~~~~~~~~~

A fix of release 2.1 is made on the routed 2.1 databases by the metal-only stage of each level and signed off as one revision of both levels. The trial of the stage (metal/) shows each step, and a fix takes the same steps with its own patches.

#. Write the fix as an RTL patch over the 2.1 sources (as metal/rob_bank.patch and metal/rob_top.patch), together with the revision bits that change in ``rob_apb_regs``. A bench patch changes only what the locked bench expects, such as ``ID`` (metal/bench.patch). ``make metal-source`` applies them over ``build/spares/src`` into ``build/metal/src``.
#. Write the same change as a gate-level patch against the routed 2.1 netlist, in the form of metal/rob_bank.eco and metal/rob_top.eco. ``gate NAME KIND {PIN REF ...}`` takes the nearest unused spare of a kind (``inv``, ``buf``, ``delay``, ``nand2``, ``nor2``, ``aoi21``, ``aoi22``, ``oai21``, ``oai22``, ``ao22``, ``xor2``, ``flop``) and connects its inputs, ``rewire INST FROM TO`` moves inputs of an existing cell from one net to another, ``move_loads FROM TO`` moves the loads of one output pin to another (as a revision bit's loads from ``u_low/L`` to ``u_high/H``), and ``driver_of`` and ``load_of`` find cells by their connections. A reference is a pin (``instance/pin``), a gate of the patch by name, or ``tie``. A spare flop's output is its QN, so the patch inverts where the register's true value is needed.
#. Run the stage. ``METAL_BASE`` names the routed database that it copies (the 2.1 level's ``6_final.odb``) and ``METAL_PATCH`` the gate-level patch. ``make final-bank-metal`` synthesizes the patched bank RTL for the equivalence check, runs the bank's stage and its final stage, and writes the bank's views into ``build/metal/rob_bank/final``. ``make gds-top-metal`` then does the same for the top on those views and merges the GDS. ``make metal-trial`` runs both and then the mask comparison of each level into its reports/masks.txt, which lists the metal and via masks that changed and fails if any cell or its place changed.
#. Sign off the bank first, with ``signoff run signoff/rob_bank_metal_trial.toml``. The configuration takes the compact limits, goals of no cell added, removed or moved, and a ``[frozen]`` table that starts from the 2.1 final DEF and keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``. Sign-off's equivalence checks compare the final netlist with the patched RTL and with its synthesis.
#. Sign off the top on the bank's views, with ``signoff run signoff/rob_top_metal_trial.toml``, whose ``rob_bank`` macro names the bank run's report for ``levels``. A register that the fix adds on a clock crossing keeps its spare's instance name, and the crossing's entry names it (the trial's acknowledge register is ``spare06_flop_1``).
#. Run flat timing and the own checks on the merged layout with ``make checks-metal-trial``. It runs the checks of release 2.1 with the compact targets on the trial top around the trial banks, without ``handoff-sdc``, which needs a hand-off, and ``make checks-spares`` with the lists of spares that the stage used.

The stage routes the nets that lost a pin with M4 on top, and the nets that only gained pins may take any layer for their new branches. A mask above M4 also changes where a changed net ran above M4 before. In the trial both levels changed M1 to M5 and V1 to V4, where M5 and V4 lost the old wire of one changed net each and took no new one (plan, section Trial patches). Sign-off holds the base layers, and the mask comparison is what shows which metal masks a fix changes.

Release 1.2
-----------

Release 1.2 is the full-size product: the function of release 2.1, with its spare islands, revision byte and metal-only stage, in the outline of release 1.1. The plan derives it (section Release 1.2: the full-size product ready for metal-only changes). Port names, budgets, clocks, modes, the reset and test sequences, the places of the banks' columns, SRAMs and PLL, and the bump map are those of release 1.1, so the connections, constraints and bumps around the block that serve 1.1 serve 1.2. The die is 255.656 x 244.380 um, 0.060 um lower than 1.1, because the banks' y origins snap toward the middle channel and the die ends 12 um past the north banks, so that no channel is wider than 12 um. The bank keeps its 1.1 outline and pins. The figures of release 1.2 come from its own sign-off runs, ``build/signoff/rob_bank_full`` and ``build/signoff/rob_top_full``.

``make handoff-1.2`` builds the 1.2 layouts where they are out of date and writes their views into ``build/handoff_1.2``, with the files and names of the other hand-offs and the tables below. Its ``MANIFEST`` gives the release as ``1.2 (full-size product with spare islands)``. ``ID`` reads 0x524F4202, and a metal fix of 1.2 reads 0x524F4203 or more.

Moved pins
~~~~~~~~~~

Every pin keeps its edge, layer, order and place along its edge, and ``make pin-tables-1.2`` compares the tables of doc/pins/full with those of release 1.1 edge by edge. The north edge moves 0.060 um south with the die, and its 83 pins with it. ``flow/handoff/pins_moved.py`` writes the tables below from the final DEFs of releases 1.1 and 1.2 when ``make handoff-1.2`` runs, and the top's sign-off configuration compares them with the copies in doc/pins/moved_1.2. Places are pin centres in um.

.. include:: pins/moved_1.2/rob_top.rst

The bank's pins do not move.

Spare islands of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands follow the names and wiring of release 2.1. An island of the full mix holds the 20 cells of the table above. An island of the channel mix, which stands only in the top's channels, holds eight cells and its tie cell, and no flop:

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - cell
   * - inverters
     - ``spareNN_inv_0``, ``spareNN_inv_1``
     - ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
   * - buffers
     - ``spareNN_buf_0``, ``spareNN_buf_1``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
   * - delay
     - ``spareNN_delay_0``
     - ``HB4xp67_ASAP7_75t_R``
   * - NAND2, NOR2
     - ``spareNN_nand2_0``, ``spareNN_nor2_0``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
   * - AO22
     - ``spareNN_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
   * - tie-low
     - ``spareNN_tie``, driving ``spareNN_low``
     - ``TIELOx1_ASAP7_75t_R``

The bank has 17 islands of the full mix (340 spare cells, 34 of them flops). The top has 29 of the full mix and 37 of the channel mix (913 cells, 58 flops). The tables give each island's centre, the box around its cells and its mix, written by ``flow/spares/islands.py`` into ``build/handoff_1.2/islands`` and compared by the top's sign-off with the copies in doc/islands/full.

.. include:: islands/full/rob_bank.rst

.. include:: islands/full/rob_top.rst

The revision pairs stand at these origins in the 1.2 top. Release 1.2 has bit 1 on its tie-high and the other seven on their tie-lows.

.. include:: islands/full/revision_bits.rst

Metal fixes of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix of release 1.2 takes the steps of a 2.1 fix on the routed 1.2 databases, with the targets of flow/full/metal.mk. The 1.2 stage keeps the standing wire of every changed net and routes only its new ends, with M4 on top, so that a fix changes no mask above M4.

#. Write the RTL patch over the 2.1 sources and the bench patch, as for 2.1. ``make full-metal-source`` applies them into ``build/full_metal/src``. A delay cell or buffer on a net needs no RTL change.
#. Write the gate-level patch against the routed 1.2 netlist, in the form of metal/full/rob_bank.eco and metal/full/rob_top.eco. In a channel island only ``inv``, ``buf``, ``delay``, ``nand2``, ``nor2`` and ``ao22`` are found, and a register comes from the nearest island of the full mix. Write each sign-off entry that names a spare of the patch as a template with the gate's name between ``@`` signs (metal/full/rob_top.signoff).
#. ``make final-bank-full-metal`` runs the bank's stage and final stage and writes its views, and ``make gds-top-full-metal`` does the same for the top on those views, fills the templates from the stage's list of used spares into ``build/full_metal/rob_top/reports/metal_signoff.toml`` and merges the GDS. ``make full-metal-trial`` runs both and the mask comparison of each level, which fails if a cell or its place changed or if any mask from M5 and V4 up changed.
#. Sign off the bank with ``signoff run signoff/rob_bank_full_metal_trial.toml`` and then the top with ``signoff run signoff/rob_top_full_metal_trial.toml``. Both take the 1.0 limits, goals of no cell added, removed or moved, and a ``[frozen]`` table from the 1.2 final DEF. The top's configuration includes the filled entries.
#. Run flat timing and the own checks on the merged layout with ``make checks-full-metal-trial``.

Release 1.3
-----------

Release 1.3 acknowledges path duplicates: a path duplicate sets the pending bit of its acknowledgment key, so a report operation acknowledges the path again with its current state (doc/interface.rst, sections Window and path state and Events and merging). The plan derives it (section Release 1.3: acknowledgment of path duplicates). It is built by the whole flow from its own sources with the settings of release 1.2, so its cells, placement, clock tree and every mask differ from 1.2's. Ports, pins and their order, outlines, port budgets, clocks, modes, the reset and test sequences, the grid and the bump map are those of release 1.2, so the connections, constraints and bumps that serve 1.2 serve 1.3, and ``make pin-tables-1.3`` finds every edge's table equal to 1.2's. The figures of release 1.3 come from its own sign-off runs, ``build/signoff/rob_bank_duplicate_ack`` and ``build/signoff/rob_top_duplicate_ack`` (their ``report.json``, recorded in commit 4e0042b), on the layouts of commit 896db48, and from ``make checks-1.3`` on the same layouts where it is named.

``make handoff-1.3`` builds the 1.3 layouts where they are out of date and writes their views into ``build/handoff_1.3``, with the files and names of the other hand-offs and the island tables below. Its ``MANIFEST`` gives the release as ``1.3 (full-size product with spare islands, path duplicates acknowledged)``.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

``ack_data`` carries more words than in 1.2: every path duplicate that reaches the path step brings a word of its key with the path's current ``next_seq``, a repeat of the last state of that key or a newer one. A consumer that treats ``next_seq`` as cumulative, as the interface has always required, takes these words without change. With ``ack_ready`` high the word leaves within 16m + w + 24 cycles of the record, where m counts the pending bits of the record's bank set in that time and w the other acknowledgment words that leave before it (doc/interface.rst, section Throughput and latency). ``path_duplicates`` counts as before, and ``deferred`` never counts a duplicate. No other port changes.

The receive pipelines must send a path's records after its ``set_path``, unless the path starts at 0. A record taken between the ``open`` and the ``set_path`` of its path is judged against ``next_seq`` = 0, and from 1.3 a path sequence of 2^31 or more there makes the word (c, p, 0), which a sender could read as an acknowledgment of sequences that it never sent.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x524F4203 in release 1.3 and 0x524F4202 in release 1.2. A driver tests the low byte for 0x03 or more before it relies on duplicates being acknowledged, and otherwise recovers a stalled path itself, for example by ``read_path`` and a ``set_path`` at the sender. The 1.2 and 2.1 metal trials also read 0x03, but they were trials and were never released.

Clocking of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are new, so the neighbours' tree must be matched to the 1.3 delays below, which come from the own check ``clock`` of ``make checks-1.3``, flat with both final netlists and parasitics in ``func``.

.. list-table::
   :header-rows: 1

   * - corner
     - ``CLKOUT`` to the top's 707 port registers, mean (range)
     - ``CLKOUT`` to ``core_clk_out``
     - to be added by the neighbours' tree
   * - SS
     - 321.7 ps (314.7 to 330.9)
     - 59.3 ps
     - 262.4 ps
   * - TT
     - 239.9 ps (233.0 to 249.5)
     - 44.8 ps
     - 195.1 ps
   * - FF
     - 193.5 ps (186.3 to 203.6)
     - 36.5 ps
     - 157.0 ps

The port registers of each bank are clocked 6.8 to 9.5 ps before the top's registers that face them at SS, 3.0 to 5.5 ps before them at TT and 1.5 to 3.9 ps before them at FF. Sign-off gives the top a skew of 19.7 ps and a skew of 11.1 ps at the port registers, and the bank 16.9 ps and 9.9 ps. The own check ``liberty-true`` found the top's Liberty within 3.2 ps of flat timing at the scan ports and within 1.0 ps elsewhere, at SS and FF, on files equal to those of the hand-off.

The scan ports and clock domains are those of 1.2. The bank's 16 chains hold 343 or 344 flops, the top's ten core chains 181 or 182 and its APB chain 207, as the layouts' chain reports give them. The chains are stitched again on the new placement, so test patterns must be generated from the 1.3 netlists.

Spare islands of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands stand where they stand in 1.2, and none of their spares is used. The revision pairs stand where the last table gives, bits 0 and 1 on their tie-highs.

.. include:: islands/duplicate_ack/rob_bank.rst

.. include:: islands/duplicate_ack/rob_top.rst

.. include:: islands/duplicate_ack/revision_bits.rst

A metal fix of 1.3 takes the steps of a 1.2 fix (section Metal fixes of release 1.2) on the routed 1.3 databases, with the spares of these tables, and reads 0x524F4205 or more, because 0x04 is release 1.4's.

Release 3.0
-----------

Release 3.0 is the deep-window derivative, a second full-size product whose connections hold a window of W = 512 segments. A connection therefore takes records up to 511 segments ahead of its delivered head into its window, where releases 1.x take them up to 255 ahead, so its paths may differ twice as much in delay. The plan derives it (section Release 3.0: the deep-window derivative), and the interface document gives every change at the ports and registers (section Release 3.0: the deep window). The function is otherwise that of release 1.3, with 48-bit counters, path duplicates acknowledged, spare islands, the revision byte and the metal-only stage for later fixes. Port names, port budgets, clocks, modes and the reset and test sequences are those of release 1.3, and only the scan buses are wider. Release 3.0 is built by the whole flow from synthesis in outlines of its own, so its outlines, placements, pins, bumps and clock delays differ from those of 1.3, and its views do not stand in for those of any 1.x release.

The figures of release 3.0 come from its sign-off runs ``build/signoff/rob_bank_deep`` and ``build/signoff/rob_top_deep`` (their ``report.json``, recorded in commit 4e0042b) on the layouts of commit 896db48, which carry the bank's clock-tree fix and its grid offset, and from ``make handoff-views-deep`` and ``make checks-3.0`` on the same layouts where they are named.

``make handoff-3.0`` builds the 3.0 layouts where they are out of date and writes their views into ``build/handoff_3.0``, and ``make handoff-views-deep`` writes them from the layouts in the build as they stand. ``make handoff`` writes release 3.0 last. The folder holds the files and names of the other hand-offs, the island tables of both levels, a bump table and each level's final DEF (``rob_top/rob_top.def``, ``rob_bank/rob_bank.def``), which the earlier hand-offs do not hold. No metal revision of 3.0 has been made, so it has no tables of used spares or changed masks. Its ``MANIFEST`` gives the release as ``3.0 (deep-window derivative)``, and it listed 44 files after ``make handoff-views-deep`` on the signed-off layouts. The pin tables are written under the name of ``make pin-tables-3.0``, and the recipe fails unless each equals its copy in doc/pins/deep byte for byte. The bump table ``bumps/rob_top.rst`` gives the feed points of every row of bumps as the top's floorplan reported them, and the recipe writes it only where they are the ``[power]`` sources of ``signoff/rob_top_deep.toml``.

Telling the products apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x524F4401 in release 3.0. Its upper three bytes name the function, 0x524F42 for releases 1.x and 2.x and 0x524F44 for the deep window, and its low byte counts the metal revisions of that function from 0x01, so a metal fix of 3.0 reads 0x524F4402 or more. The release has bit 0 of the byte on its tie-high and the other seven on their tie-lows in the hand-off netlist. Every revision of 0x524F44 has 48-bit counters and acknowledges path duplicates, and the rules for the low byte of 0x524F42 do not apply to it.

A driver reads ``ID`` first. With 0x524F44 it reads W from ``WINDOW`` at 0x024, which is read-only and reads 512. With 0x524F42, W is 256 and the driver must not read ``WINDOW``, because those releases answer 0x024 as an unlisted address, with ``pslverr``. Any other function is unknown to the driver. The window bit of segment ``s`` is ``s mod 512``, a record is above the window from ``s - base`` = 512, and ``read_window`` takes the word number k = 0 to 7 from ``arg0[2:0]``. Throughput and latency are those of release 1.3.

Outline and placement of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The product places 49 macros, against 33 in release 1.3: eleven SRAMs in each bank, the four queue SRAMs and the PLL. Coordinates are the lower left corners in um from the final DEFs of the signed-off layouts.

.. list-table::
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - top die
     - 281.580 x 312.432 um (87,974.6 um2), aspect ratio 1.11
     -
   * - ``u_bank0`` (north-west)
     - (12.000, 162.192)
     - N
   * - ``u_bank1`` (south-west)
     - (12.000, 11.976)
     - FS
   * - ``u_bank2`` (north-east)
     - (165.792, 162.192)
     - FN
   * - ``u_bank3`` (south-east)
     - (165.792, 11.976)
     - S
   * - ``u_cpl_queue0.u_sram.u_macro``
     - (133.392, 164.640)
     - FN
   * - ``u_cpl_queue1.u_sram.u_macro``
     - (151.760, 164.640)
     - N
   * - ``u_ack_queue0.u_sram.u_macro``
     - (133.392, 114.240)
     - FN
   * - ``u_ack_queue1.u_sram.u_macro``
     - (151.760, 114.240)
     - N
   * - ``u_pll``
     - (129.408, 4.992)
     - N

The spine runs from x = 115.788 to 165.792 um, and no channel is wider than 12 um. The PLL keep-out reaches from (124.408, 0) to (164.408, 39.992), and the own check ``keepout`` found no foreign shape or cell inside it, only the 44 shapes and vias of the PLL's own nets. The top's LEF carries it as obstructions on M1 to M8.

The bank die is 103.788 x 138.240 um (14,347.7 um2), four SRAMs high, with its core started at 56% utilization from the first synthesis. Its eleven SRAMs stand as follows, in the bank's own coordinates. Banks route on M1 to M6, and the top routes signals on M1 to M7 and carries power on M8 and M9, as in release 1.3.

.. list-table::
   :header-rows: 1

   * - SRAM
     - origin
     - orientation
   * - ``g_window[0].u_window.u_macro`` to ``g_window[3].u_window.u_macro``
     - (1.184, 1.104), (1.184, 34.704), (1.184, 68.304), (1.184, 101.904)
     - FN
   * - ``g_window[4].u_window.u_macro`` to ``g_window[7].u_window.u_macro``
     - (57.472, 101.904), (57.472, 68.304), (57.472, 34.704), (57.472, 1.104)
     - N
   * - ``u_context.u_macro``
     - (65.984, 34.704)
     - FN
   * - ``g_path[0].u_path.u_macro``, ``g_path[1].u_path.u_macro``
     - (65.984, 68.304), (65.984, 101.904)
     - FN

Pins of release 3.0
~~~~~~~~~~~~~~~~~~~

The tables in doc/pins/deep are generated by ``flow/handoff/pins.py`` from the final DEFs, and ``make pin-tables-3.0`` and the hand-off recipe compare them with the layouts. Against the tables of release 1.3 (doc/pins/full), ``flow/handoff/pin_order.py`` and the positions in the tables give the following.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - against release 1.3
   * - ``rob_top`` west
     - 520
     - M4
     - same order, 130 pins in place and 390 moved north by up to 68.064 um with the lanes at the taller channels' mouths
   * - ``rob_top`` east
     - 132
     - M4
     - same order, every pin moved 33.984 to 34.032 um north
   * - ``rob_top`` north
     - 83
     - M5
     - same order, every pin moved 12.960 um east
   * - ``rob_top`` south
     - 187
     - M5
     - 32 scan pins more, ordered by bank as below
   * - ``rob_bank`` spine edge
     - 275
     - M4
     - the 267 pins of 1.3 in place, and ``scan_in`` and ``scan_out`` 16 to 19 added

The south edge holds the scan ports in pairs, each chain's ``scan_out`` west of its ``scan_in``. From the west they are the ports of ``u_bank1`` (39 down to 20), ``u_bank3`` (79 to 60), ``u_bank0`` (19 to 0) and ``u_bank2`` (59 to 40), so that the chains of the north-east bank come nearest the spine, then the APB chain (90) and the top's core chains (89 to 80). ``ref_clk``, ``core_clk_out``, ``core_rst_n``, ``test_mode`` and ``scan_en`` follow, all west of the PLL keep-out.

Scan ports and chains
~~~~~~~~~~~~~~~~~~~~~

Each of the 91 chains holds one clock domain. Bank n has 20 chains on the bank's ``scan_in`` and ``scan_out`` 0 to 19, which reach the top's ports 20n to 20n + 19. The top's ten core chains are on 80 to 89 and its APB chain on 90. The chain lengths come from the layouts' chain reports (``build/deep/*/reports/scan_chains.txt``), and the own checks ``scan-chains`` and ``scan-shift`` traced every chain and shifted 64 bits through each.

.. list-table::
   :header-rows: 1

   * - chains
     - ports of ``rob_top``
     - clock
     - flops
   * - 80 bank chains, 20 a bank
     - ``scan_in``, ``scan_out`` 0 to 79
     - ``core_clk`` (``ref_clk`` through the bypass in shift)
     - 390 (4 of each bank) or 391 (16)
   * - 10 core chains of the top
     - 80 to 89
     - ``core_clk``
     - 183 or 184
   * - APB chain
     - 90
     - ``apb_clk``
     - 207

Ports 0 to 89 are budgeted on ``core_clk`` and port 90 on ``apb_clk``, each at half the period, as 0 to 73 and 74 were in release 1.3. The project's constraints take the APB chain as the last scan port of the netlist, and so do the standalone files of the hand-off.

Clocking of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

The neighbours' tree must be matched to the 3.0 delays below, which come from the own check ``clock`` of ``make checks-3.0``, flat with both final netlists and parasitics in ``func``.

.. list-table::
   :header-rows: 1

   * - corner
     - ``CLKOUT`` to the top's 707 port registers, mean (range)
     - ``CLKOUT`` to ``core_clk_out``
     - to be added by the neighbours' tree
   * - SS
     - 371.6 ps (365.8 to 376.9)
     - 59.4 ps
     - 312.2 ps
   * - TT
     - 279.8 ps (274.7 to 283.5)
     - 45.0 ps
     - 234.8 ps
   * - FF
     - 227.4 ps (222.6 to 230.8)
     - 36.6 ps
     - 190.8 ps

The port registers of each bank are clocked 8.5 to 10.3 ps after the top's registers that face them at SS, 11.1 to 12.6 ps after them at TT and 12.2 to 13.8 ps after them at FF. Sign-off gives the top a skew of 16.1 ps and a skew of 5.5 ps at the port registers, and the bank 19.1 ps and 8.7 ps. The own check ``liberty-true`` found the top's Liberty within 2.1 ps of flat timing at the scan ports and within 1.0 ps elsewhere, at SS and FF, on files equal to those of the hand-off.

Supplies of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

The bump map follows 1.2's rule on the larger die. ``VDD`` and ``VSS`` bumps of 16 um stand on M9 at a 50 um pitch, with centres at x = 12.5 + 50k um for ``VDD`` and 37.5 + 50k um for ``VSS``, in six rows at y = 25 to 275 um. The first row leaves out the ``VDD`` bump at x = 162.5 um and the ``VSS`` bump at x = 137.5 um over the PLL keep-out, which leaves 35 ``VDD`` and 29 ``VSS`` bumps with 59 and 46 feed points on the straps under them. The hand-off's bump table and the ``[power]`` sources of ``signoff/rob_top_deep.toml`` list the feed points. ``VDD_PLL`` and ``VSS_PLL`` come from one bump each above the PLL, fed at (146.408, 11.992) and (143.408, 19.992). The grids, straps, limits and shares are those of release 1.3, except that the bank's M5 straps stand at an offset of 2.5 um so that every row end lies within 2.5 um of a strap pair, and the drops were computed as for 1.x, with each SRAM charged 2 mW more than its Liberty gives and the PLL at its 3 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - power
     - drop
     - share
   * - bank ``VDD`` and ``VSS`` (one bank)
     - 42.7 mW, of which 33.3 mW in its eleven SRAMs
     - 0.295% and 0.309%
     - 0.5%
   * - top ``VDD`` and ``VSS``
     - 187.4 mW with the four banks
     - 0.984% and 1.247%
     - 1.5%
   * - bank and top, summed
     -
     - 1.56%
     - 2%
   * - ``VDD_PLL`` and ``VSS_PLL``
     - 3.0 mW
     - 0.165% and 0.043%
     - 1.5%

Constraints of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The standalone files of the 3.0 hand-off are written as for the other releases, from the 3.0 layouts and the port budgets of ``signoff/rob_bank_deep.toml`` and ``signoff/rob_top_deep.toml``, and each names the register and arrival that its port delays count from. ``make checks-3.0`` runs ``handoff-sdc`` on ``build/handoff_3.0`` against the 3.0 sign-off runs, and ``make checks-fails-3.0`` runs its two failing cases on the 3.0 files. On the signed-off layouts every figure came within 0.131 ps of sign-off's.

.. list-table::
   :header-rows: 1

   * - level and mode
     - corner
     - setup, files
     - setup, sign-off
     - hold, files
     - hold, sign-off
   * - ``rob_bank`` func
     - SS
     - 81.910 ps
     - 81.935 ps
     - 38.590 ps
     - 38.603 ps
   * - ``rob_bank`` func
     - TT
     - 234.658 ps
     - 234.715 ps
     - 25.351 ps
     - 25.351 ps
   * - ``rob_bank`` func
     - FF
     - 315.495 ps
     - 315.527 ps
     - 13.947 ps
     - 13.942 ps
   * - ``rob_bank`` shift
     - SS
     - 4456.910 ps
     - 4456.934 ps
     - 38.590 ps
     - 38.603 ps
   * - ``rob_bank`` shift
     - TT
     - 4609.659 ps
     - 4609.715 ps
     - 25.351 ps
     - 25.351 ps
   * - ``rob_bank`` shift
     - FF
     - 4690.497 ps
     - 4690.527 ps
     - 13.947 ps
     - 13.942 ps
   * - ``rob_top`` func
     - SS
     - 75.948 ps
     - 75.883 ps
     - 44.040 ps
     - 43.985 ps
   * - ``rob_top`` func
     - TT
     - 218.402 ps
     - 218.533 ps
     - 23.480 ps
     - 23.515 ps
   * - ``rob_top`` func
     - FF
     - 292.282 ps
     - 292.373 ps
     - 12.756 ps
     - 12.786 ps
   * - ``rob_top`` shift
     - SS
     - 705.630 ps
     - 705.552 ps
     - 44.040 ps
     - 43.985 ps
   * - ``rob_top`` shift
     - TT
     - 791.922 ps
     - 791.886 ps
     - 23.480 ps
     - 23.515 ps
   * - ``rob_top`` shift
     - FF
     - 840.076 ps
     - 840.046 ps
     - 12.756 ps
     - 12.786 ps

Spares and metal fixes of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands follow the names, wiring and mixes of release 1.2 (section Spare islands of release 1.2). The bank has 25 islands of the full mix (500 spare cells, 50 of them flops), and the top has 38 of the full mix and 44 of the channel mix (1,156 cells, 76 flops). ``flow/spares/islands.py`` writes their centres and boxes, and the places of the revision pairs, into ``build/handoff_3.0/islands``. The notes hold no copy of these tables, and no sign-off configuration compares them.

No metal revision and no trial of the metal-only stage has been made on the 3.0 layouts, and no make target runs the stage on 3.0. A fix of 3.0 would take the steps of a 1.2 fix (section Metal fixes of release 1.2) on the routed 3.0 databases, with targets and sign-off configurations of its own that are not yet written, and the mask comparison would show which metal masks it changes. Until a trial has been run, that a 3.0 fix keeps every mask above M4 is expected from the 1.2 stage and has not been shown.

Release 1.4
-----------

Release 1.4 is the full-size product with lower power at sustained load, and it replaces release 1.3 in place. Its function is that of release 1.3, with the window and path SRAMs written only where a word changes and SRAM reads skipped where one of the three operations ahead forwards the row. The plan derives it (section Release 1.4: power at sustained load). Port names, port budgets, clocks, modes, the reset and test sequences, the outlines, the places of the banks, SRAMs and PLL, the PLL keep-out, every signal pin and the bump map are those of release 1.3, so the connections, constraints and bumps around the block that serve 1.3 serve 1.4. The block is built again by the whole flow from synthesis on the 1.2 floorplans, so its cells, clock trees, wires and scan chains are new. Every view of 1.3 must therefore be replaced by the 1.4 view of the same name, and no view of 1.3 can be used with those of 1.4.

The figures of release 1.4 come from its sign-off runs ``build/signoff/rob_bank_low_power`` and ``build/signoff/rob_top_low_power`` (their ``report.json``, recorded in commit 4e0042b) on the layouts of commit 896db48, and from ``make handoff-views-low-power``, ``make checks-1.4`` and ``handoff-sdc`` on the same layouts where they are named. The figures of 1.3 at sustained load come from the runs ``build/signoff/rob_bank_duplicate_ack_sustained`` and ``build/signoff/rob_top_duplicate_ack_sustained`` on the 1.3 layouts of commit 2a4efda (run record Release 1.4: power at sustained load, section Baseline at sustained load).

Hand-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-1.4`` builds the 1.4 layouts where they are out of date and writes their views into ``build/handoff_1.4``, and ``make handoff-views-low-power`` writes them from the layouts in the build as they stand. ``make handoff`` writes release 1.4 last. The folder holds the views of the 1.3 hand-off under the same names. As in the 3.0 hand-off, it also holds each level's final DEF and a bump table. It has no tables of used spares or changed masks, because 1.4 is no metal revision. Its ``MANIFEST`` gives the release as ``1.4 (full-size product, power at sustained load)``, and it listed 44 files after ``make handoff-views-low-power`` on the signed-off layouts, against 41 in the 1.3 hand-off.

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - count
     - against release 1.3
   * - ``rob_top``
     - GDS, abstract LEF, Liberty at SS, TT and FF, netlist with and without fill, tap and decap cells, SPEF, standalone constraints of both modes at each corner, final DEF
     - 15
     - the DEF added
   * - ``rob_bank``
     - the same views of the bank
     - 15
     - the DEF added
   * - ``rob_pll``
     - abstract LEF, Liberty at SS, TT and FF, behavioral model
     - 5
     - unchanged
   * - ``pins``
     - ``rob_top_{west,east,north,south}.rst``, ``rob_bank_east.rst``
     - 5
     - equal byte for byte
   * - ``islands``
     - ``rob_bank.rst``, ``rob_top.rst``, ``revision_bits.rst``
     - 3
     - new places
   * - ``bumps``
     - ``rob_top.rst``
     - 1
     - added

The pin tables are written under the name and product of the 1.2 hand-off, as those of 1.3 are, and the recipe fails unless each equals its copy in doc/pins/full byte for byte. ``flow/handoff/pin_order.py`` then compares each edge with the 1.1 tables in doc/pins for order, layers and positions. On the signed-off layouts all five tables were equal to doc/pins/full, and all five edges kept the order, layers and positions of 520, 132, 83 and 155 top pins and 267 bank pins. The bump table gives the feed points of every row of bumps as the top's floorplan reported them, and the recipe writes it only where they are the ``[power]`` sources of ``signoff/rob_top_low_power.toml``.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x524F4204 in release 1.4 and 0x524F4203 in release 1.3. The upper three bytes name the function of releases 1.x and 2.x. The low byte takes the next value after 1.3's, although 1.4 is a new layout and not a metal revision. Release 1.4 has every feature of revision 0x03, so a driver that tests the low byte for 0x02 or more, or 0x03 or more, runs on 1.4 without change. The revision pairs stand at new places in the 1.4 top (``islands/revision_bits.rst``), with bit 2 on its tie-high and the other seven on their tie-lows in the hand-off netlist.

Power and drop at sustained load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of release 1.4 is measured over the workload's steady window (4,303 to 9,303 ns, 4,000 cycles at four records per cycle) in ``func`` at TT, with 2 mW charged to each SRAM on top of its Liberty power, and the static drops are judged at that power. The power that the design controls is ``power_mw`` less 14 mW in a bank and 67 mW at the top, which are the charges of the SRAMs, the banks' charges and the PLL's 3 mW. Release 1.3 is measured in the same way on its layouts of commit 2a4efda.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 bank
     - 1.4 bank
     - 1.3 top
     - 1.4 top
   * - ``power_mw``
     - 51.05 mW
     - 33.86 mW
     - 225.58 mW
     - 156.84 mW
   * - controlled
     - 37.05 mW
     - 19.86 mW (53.6%)
     - 158.58 mW
     - 89.84 mW (56.7%)
   * - controlled without the read skip's share
     -
     - 28.51 mW (77.0%)
     -
     - 124.44 mW (78.5%)
   * - drop on ``VDD``
     - 0.236%
     - 0.225%
     - 1.991%
     - 0.733%
   * - drop on ``VSS``
     - 0.309%
     - 0.260%
     - 1.875%
     - 0.855%
   * - top drop summed with the bank's worst
     -
     -
     - 2.30%
     - 1.12%
   * - drop on ``VDD_PLL`` and ``VSS_PLL``
     -
     -
     - 0.165% and 0.043%
     - 0.165% and 0.043%

The limits are those of release 1.3: 0.5% in the bank, 1.5% on the top grid, 2% summed and 1.5% on the PLL rail. Release 1.4 meets every one at sustained load. Release 1.3 misses the top's 1.5% on both supplies and the summed 2% at sustained load, on its layouts of commit 2a4efda and again on those of commit 896db48 (1.99% on ``VDD``, 1.88% on ``VSS``, 2.30% summed, run record Report hold), so this stays an open item of 1.3. The 1.4 runs measure the steady window alone, so 1.4 has no figure over the whole workload run to set beside the 1.3 sign-off figures of 27.78 and 127.87 mW.

The read skip's share depends on the traffic. On the workload it takes 57% of the SRAM reads, but records spread over a bank's 128 rows skip no read, and the bank then draws about 8.65 mW more, a figure of the power bench and not of a sign-off run. With no read skipped, the block draws about 42.6 mW a bank and 192 mW at the top, and a chip's supply should be planned for that power. At 42.5 mW a bank and 191.3 mW in all, the top's grid read 1.12% on ``VDD`` and 1.09% on ``VSS`` at floorplan in OpenROAD's solver (``make ir-floorplan-top-low-power``), which no sign-off run has measured.

Grid and bumps of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid keeps the strap widths of release 1.3, 2 um on M8 and 4 um on M9, and closes their pitches from 8 to 6 um on M8 and from 12 to 10 um on M9. The M7 straps and the bank's grid are those of 1.3. The grid lies inside the block, and the bumps, their nets and their places are those of 1.3. Under each ``VDD`` and ``VSS`` bump the denser M9 straps give two feed points, 48 for each net against 38 in 1.3, which the bump table and the ``[power]`` sources of ``signoff/rob_top_low_power.toml`` list. ``VDD_PLL`` and ``VSS_PLL`` keep their bumps and straps, fed at (133.448, 11.992) and (130.448, 19.992).

The top's abstract LEF gives the M9 straps as the pins of ``VDD`` and ``VSS``, so ``rob_top.lef`` has 25 ``VDD`` and 26 ``VSS`` straps on M9 where that of 1.3 has 21 of each. Compared pin by pin with the 1.3 hand-off, every other pin of ``rob_top.lef``, its obstructions and its size, and the whole of ``rob_bank.lef``, are unchanged. A chip-level connection to the block's M9 straps must be checked against the 1.4 LEF.

Clocking of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are new, so the neighbours' tree must be matched to the 1.4 delays below, which come from the own check ``clock`` of ``make checks-1.4``, flat with both final netlists and parasitics in ``func``. A tree matched to 1.3 (section Clocking of release 1.3) adds 14.9 to 24.8 ps more than 1.4 needs.

.. list-table::
   :header-rows: 1

   * - corner
     - ``CLKOUT`` to the top's 707 port registers, mean (range)
     - ``CLKOUT`` to ``core_clk_out``
     - to be added by the neighbours' tree
   * - SS
     - 299.5 ps (286.1 to 307.0)
     - 61.9 ps
     - 237.6 ps
   * - TT
     - 223.5 ps (213.5 to 228.7)
     - 47.1 ps
     - 176.4 ps
   * - FF
     - 180.7 ps (172.8 to 185.3)
     - 38.6 ps
     - 142.1 ps

The port registers of each bank are clocked within 0.7 ps of the top's registers that face them at SS, 2.7 to 3.8 ps after them at TT and 4.3 to 5.3 ps after them at FF. Sign-off gives the top a skew of 20.0 ps and a skew of 10.3 ps at the port registers, and the bank 11.1 ps and 4.6 ps. The own check ``liberty-true`` found the top's Liberty within 4.1 ps of flat timing at the scan ports and within 0.9 ps elsewhere, at SS and FF, on files equal to those of the hand-off.

The scan ports, chains and clock domains are those of 1.3. The bank's 16 chains hold 344 flops each, the top's ten core chains 181 or 182 and its APB chain 207, as the layouts' chain reports give them. The chains are stitched again on the new placement, so test patterns must be generated from the 1.4 netlists.

Constraints of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The standalone files of the 1.4 hand-off are written as for the other releases, from the 1.4 layouts and the port budgets of ``signoff/rob_bank_low_power.toml`` and ``signoff/rob_top_low_power.toml``, which equal those of 1.3. Each port delay is its budget plus or minus the clock arrival at the register nearest the mean, and those arrivals moved with the new clock trees, so the files of 1.3 must not be used with the 1.4 netlists. ``make handoff-views-low-power`` chose the following registers, the same in both modes.

.. list-table::
   :header-rows: 1

   * - level and clock
     - corner
     - register nearest the mean arrival
     - late arrival
     - early arrival
   * - ``rob_bank``, ``core_clk``
     - SS
     - ``u_completion_buffer.head[1]$_SDFFE_PP0P_``
     - 213.768 ps
     - 177.992 ps
   * -
     - TT
     - ``u_execute.copy_paths[39]$_SDFF_PP0_``
     - 153.774 ps
     - 131.966 ps
   * -
     - FF
     - ``u_pending.acknowledge_pending[191]$_SDFFE_PP0P_``
     - 122.040 ps
     - 105.070 ps
   * - ``rob_top``, ``core_clk``
     - SS
     - ``u_lane2.head_word[62]$_DFFE_PP_``
     - 298.410 ps
     - 251.469 ps
   * -
     - TT
     - ``u_ack_queue0.spare_word[7]$_DFFE_PP_``
     - 222.460 ps
     - 188.453 ps
   * -
     - FF
     - ``u_ack_queue1.read_pointer[0]$_SDFFE_PP0P_``
     - 178.550 ps
     - 154.059 ps
   * - ``rob_top``, ``apb_clk``
     - SS
     - ``u_apb_regs.argument1[18]$_SDFFE_PP0P_``
     - 119.456 ps
     - 103.072 ps
   * -
     - TT
     - ``u_apb_regs.argument1[15]$_SDFFE_PP0P_``
     - 86.738 ps
     - 74.844 ps
   * -
     - FF
     - ``u_apb_regs.result[2]$_SDFFE_PP0P_``
     - 68.674 ps
     - 59.434 ps

The own check ``handoff-sdc`` timed ``build/handoff_1.4`` against the 1.4 sign-off runs, and every figure came within 0.094 ps of sign-off's. Its two failing cases failed as expected on the 1.4 files of commit 607d0fd and were not run again on these.

.. list-table::
   :header-rows: 1

   * - level and mode
     - corner
     - setup, files
     - setup, sign-off
     - hold, files
     - hold, sign-off
   * - ``rob_bank`` func
     - SS
     - 100.315 ps
     - 100.409 ps
     - 36.899 ps
     - 36.931 ps
   * - ``rob_bank`` func
     - TT
     - 259.038 ps
     - 259.052 ps
     - 25.042 ps
     - 25.047 ps
   * - ``rob_bank`` func
     - FF
     - 339.776 ps
     - 339.798 ps
     - 14.141 ps
     - 14.145 ps
   * - ``rob_bank`` shift
     - SS
     - 4480.302 ps
     - 4480.351 ps
     - 36.899 ps
     - 36.931 ps
   * - ``rob_bank`` shift
     - TT
     - 4634.038 ps
     - 4634.052 ps
     - 25.042 ps
     - 25.047 ps
   * - ``rob_bank`` shift
     - FF
     - 4714.776 ps
     - 4714.798 ps
     - 14.141 ps
     - 14.145 ps
   * - ``rob_top`` func
     - SS
     - 73.423 ps
     - 73.398 ps
     - 47.233 ps
     - 47.249 ps
   * - ``rob_top`` func
     - TT
     - 245.531 ps
     - 245.616 ps
     - 27.470 ps
     - 27.458 ps
   * - ``rob_top`` func
     - FF
     - 336.204 ps
     - 336.144 ps
     - 13.490 ps
     - 13.479 ps
   * - ``rob_top`` shift
     - SS
     - 687.029 ps
     - 687.039 ps
     - 47.233 ps
     - 47.249 ps
   * - ``rob_top`` shift
     - TT
     - 780.522 ps
     - 780.555 ps
     - 27.470 ps
     - 27.458 ps
   * - ``rob_top`` shift
     - FF
     - 832.635 ps
     - 832.560 ps
     - 13.490 ps
     - 13.479 ps

Spares of release 1.4
~~~~~~~~~~~~~~~~~~~~~

The islands follow the names, wiring and mixes of release 1.2 (section Spare islands of release 1.2), at places of the 1.4 placement. The bank has 17 islands of the full mix, and the top 29 of the full mix and 37 of the channel mix, as in 1.2. ``flow/spares/islands.py`` writes their centres and boxes, and the places of the revision pairs, into ``build/handoff_1.4/islands``. The notes hold no copy of these tables, and no sign-off configuration compares them. No metal revision and no trial of the metal-only stage has been made on the 1.4 layouts, and no make target runs the stage on them.
