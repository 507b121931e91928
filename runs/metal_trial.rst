Metal-only trial of release 2.1
===============================

The metal-only stage (flow/rob_bank/metal.tcl, flow/rob_top/metal.tcl, flow/common/metal.tcl) was tried on the routed 2.1 layouts of commit f40fce6 with one sample patch at each level, and the two were signed off as one revision: the bank's trial first, with its views written from its database, then the top's trial on those views with ``levels`` on the bank trial's run, then flat timing and the own checks on the merged layout. ``make metal-trial`` builds both into build/metal and compares the masks. The plan gives the samples and why each is fair (section Release 2.1, Trial patches).

.. image:: bank_metal_trial.png
   :width: 360

The trial bank with its spares in magenta and the six that the patch used in red (``make picture-spares``).

Patches and spares used
-----------------------

The bank's patch (metal/rob_bank.patch, metal/rob_bank.eco) registers the slot compare a cycle ahead, so that a forced report slot lands 14 cycles after the last report where it landed 15. The top's (metal/rob_top.patch, metal/rob_top.eco) takes the mailbox acknowledge through a register of its own and flips revision bit 0, so that ``ID`` reads 0x524F4203 under metal/bench.patch. Every gate took the nearest unused spare of its kind::

    gate              kind   spare             cell                  distance_um
    low_bits          nor2   spare01_nor2_1    NOR2x1_ASAP7_75t_R    12.7
    bit2              inv    spare01_inv_2     INVx2_ASAP7_75t_R     12.4
    high_bits         nor2   spare01_nor2_0    NOR2x1_ASAP7_75t_R    8.3
    match_n           nand2  spare01_nand2_0   NAND2x1_ASAP7_75t_R   0.9
    match             inv    spare01_inv_1     INVx1_ASAP7_75t_R     1.2
    force_due         flop   spare01_flop_1    SDFHx1_ASAP7_75t_R    1.5
    done_true         inv    spare06_inv_1     INVx1_ASAP7_75t_R     7.9
    acknowledge_flag  flop   spare06_flop_1    SDFHx1_ASAP7_75t_R    1.7

.. list-table::
   :header-rows: 1

   * - level
     - cells used by type
     - nets routed again
     - masks changed
   * - ``rob_bank``
     - 2 ``NOR2x1``, 1 ``NAND2x1``, 1 ``INVx1``, 1 ``INVx2``, 1 ``SDFHx1``
     - 10 rewired, 2 with new branches (sign-off counts 12 nets rerouted)
     - M1 to M5, V1 to V4
   * - ``rob_top``
     - 1 ``INVx1``, 1 ``SDFHx1``, and the tie-high of revision bit 0
     - 5 rewired, 1 with new branches (sign-off counts 6 nets rerouted)
     - M1 to M5, V1 to V4

Masks
-----

flow/common/masks.py compares each trial's final DEF with the 2.1 base layer by layer, by the geometry of every wire, patch and via::

    rob_bank  M1 22/27  M2 92/113  M3 62/115  M4 14/40  M5 3/0  M6 kept  V1 22/27  V2 27/40  V3 6/26  V4 2/0  V5 kept
    rob_top   M1 16/17  M2 62/68   M3 36/39   M4 7/3    M5 3/0  M6 to M9 kept  V1 16/17  V2 17/20  V3 2/2  V4 2/0  V5 to V8 kept
              (shapes removed/added)
    cells: 45038 and 79526 before and after, 0 placements differ

The changed nets were routed with M4 on top and every other wire held fixed, and no new wire went above M4. M5 and V4 changed by removals alone, each on one net that had run above M4: in the bank the used flop's chain net, which only gained a load and was routed again for its branch, and at the top ``done``'s inverted output, which lost a load. A first version of the stage that let the router use the full stack put 38 new shapes on M5 and 12 on M6 for the bank's patch, and one that lowered the router's top layer for the whole design routed every net that ran above it anew and left 31,505 violations. Holding the standing wires fixed was what kept the new wire below M5.

Sign-off and timing
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank_spares``
     - ``rob_bank_metal_trial``
     - ``rob_top_spares``
     - ``rob_top_metal_trial``
   * - verdict
     - PASS, 28 checks
     - PASS, 29 checks (``frozen`` and ``equiv`` with the patched RTL)
     - PASS, 30 checks
     - PASS, 31 checks (``frozen``, ``equiv`` and ``levels`` on the bank trial)
   * - setup slack at SS
     - +30.2 ps
     - +27.6 ps
     - +94.2 ps
     - +94.2 ps
   * - hold slack at FF
     - +13.5 ps
     - +13.5 ps
     - +10.2 ps
     - +10.2 ps
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - power on the workload
     - 27.77 mW
     - 27.77 mW
     - 128.2 mW
     - 128.2 mW

The ``[frozen]`` table of each trial starts from the 2.1 final DEF and keeps the base layers, placement, clock tree, ports, pins, pin order and outline, and sign-off's goals hold the cells added, removed and moved to none. ``equiv`` compared each trial's netlist with the synthesis of the patched RTL in build/metal/src, and the locked bench (the top's with metal/bench.patch) passed on the patched RTL.

Merged layout
-------------

``make checks-metal-trial`` ran the own checks of release 2.1 on the trial top around the trial banks, without ``handoff-sdc``, which needs a hand-off, and ``make checks-spares`` with the lists of spares that the stage used::

    PASS scan-shift-bank: 16 chains shift 64 bits each after their length
    PASS scan-shift-top: 75 chains shift 64 bits each after their length
    PASS reset-outputs: rtl locked, no unknown control output from 30 to 4923 ns, PLL pins as specified; rtl held, no unknown control output from 30 to 4003 ns, PLL pins 
    PASS slvt: rob_bank: 765 of 24554 cells SLVT (3.1%, at most 35%); rob_top: 314 of 12459 cells SLVT (2.5%, at most 35%)
    PASS scan-chains: rob_bank: 16 chains (target 16) of 342 to 343 flops (at most 400), clocks core_clk, 0 flops on no chain, 0 PLL control registers kept off; rob_top: 
    PASS utilization: rob_bank: core 78.20 x 102.06 um, start 64.7% (target 64.5%), placed 74.2%
    PASS clock: ss: bank port registers against the top's -8.3, -7.0, -8.1, -7.3 ps (within 30 ps), insertion 300.6 ps to the top's port registers; tt: bank port register
    PASS keepout: keep-out (101.08,0;141.08,39.992): 0 foreign shapes or cells, 44 shapes and vias of the PLL's own nets
    PASS pll-ir: VDD_PLL 1.15 mV (0.165%), VSS_PLL 0.30 mV (0.043%) of 0.70 V at u_pll, at most 1.5%, from build/signoff/rob_top_metal_trial
    PASS pll-pins: func at ss: all 13 PLL pins timed; func at ff: all 13 PLL pins timed; shift at ss: all 13 PLL pins timed; shift at ff: all 13 PLL pins timed
    PASS flat-timing: flat_func_ss setup 21.7 tns 0.0 hold 35.8 tns 0.0; flat_func_ff setup 313.9 tns 0.0 hold 11.9 tns 0.0; flat_shift_ss setup 692.3 tns 0.0 hold 27.5 t
    PASS liberty-true: ss, view minus flat slack, worst of each group in ps, limit 5: ing setup -0.6, hold -0.7; cpl setup -0.7, hold -0.7; ack setup -0.8, hold -0.6; apb
    PASS channels: rob_top: widest channels west 12.000, east 12.000, south 11.964, north 12.000, middle 11.976 um (at most 12), spine 50.004 and 50.004 um (50 within 0.0
    PASS pin-order: rob_bank: signal pins 267 east (M4), compared with the pin tables in doc/pins/compact, farthest from the tables' places east 0.000 um; rob_top: signal
    PASS spares distance: rob_bank: farthest cell u_context.u_macro_480 at 16.713 um from island spare00 (at most 18 um), 16 islands, 320 spare cells (1.30% of 24554 logi
    PASS spares mix: rob_bank: 16 islands, fewest in an island inverter 3, buffer 3, delay 1, NAND2 2, NOR2 2, AOI 2, OAI 2, XOR2 1, flop 2, no mux cell in the LEFs read
    PASS spares ties: rob_bank: 272 spare gates and 32 spare flops, 6 of them used
    PASS spares flops: rob_bank: 32 spare flops, clock roots core_clk, 32 of them on the 16 chains traced
    PASS spares distance: rob_top: farthest cell rebuffer2731 at 17.452 um from island spare37 (at most 18 um), 62 islands, 1240 spare cells (9.95% of 12459 logic cells),
    PASS spares mix: rob_top: 62 islands, fewest in an island inverter 3, buffer 3, delay 1, NAND2 2, NOR2 2, AOI 2, OAI 2, XOR2 1, flop 2, no mux cell in the LEFs read
    PASS spares ties: rob_top: 1054 spare gates and 124 spare flops, 2 of them used
    PASS spares flops: rob_top: 124 spare flops, clock roots u_pll/CLKOUT, 124 of them on the 75 chains traced
    0 of 14 checks failed
    0 of 8 spare checks failed

Not checked
-----------

The trial was not handed off, so the hand-off check did not run on it. The bench patch of the top only changes the expected ``ID``, and no bench run tells the registered acknowledge from the unregistered one, which the handshake allows.
