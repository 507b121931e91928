Metal-only trial of release 1.2
===============================

The 1.2 trial was built by ``make full-metal-trial`` (flow/full/metal.mk) on the routed 1.2 layouts of runs/full.rst, at eight threads, with the stage's 1.2 setting ``metal_keep_wires``. ``signoff run signoff/rob_bank_full_metal_trial.toml --record`` and then ``signoff run signoff/rob_top_full_metal_trial.toml --record`` ran on it, the top's with ``levels`` on the bank trial's run and the crossing entry that the stage filled into build/full_metal/rob_top/reports/metal_signoff.toml. The layouts are those of commit b06c590, rebuilt with the same DEFs up to 0a280be, and the rows were recorded at 7dcf930. Both levels give SIGNOFF PASS: the bank with 29 checks, the top with 31, including ``frozen``, ``equiv`` and the goals of no cell added, removed or moved.

Patches
-------

The bank takes 2.1's registered slot compare, and the top takes 2.1's mailbox acknowledge register with revision 0x03 and a delay cell on ``u_bank0/cpl_valid`` in the middle channel (plan, section Metal-only stage and trial of release 1.2). The stage's list of used spares (reports/metal_patch.txt)::

    rob_bank  low_bits          nor2   spare13_nor2_0   NOR2x1    12.8 um  spare13  full
              bit2              inv    spare13_inv_1    INVx1     12.2 um  spare13  full
              high_bits         nor2   spare13_nor2_1   NOR2x1     6.5 um  spare13  full
              match_n           nand2  spare13_nand2_0  NAND2x1    0.9 um  spare13  full
              match             inv    spare13_inv_2    INVx2      0.3 um  spare13  full
              force_due         flop   spare13_flop_1   SDFHx1     1.4 um  spare13  full
    rob_top   done_true         inv    spare11_inv_2    INVx2      9.2 um  spare11  full
              acknowledge_flag  flop   spare11_flop_1   SDFHx1     1.4 um  spare11  full
              valid_delay       delay  spare30_delay_0  HB4xp67   16.5 um  spare30  channel

Wires and masks
---------------

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - masks changed (shapes removed and added)
     - masks kept
   * - ``rob_bank``
     - 10 routed anew, 2 with new branches
     - M1 17/22, M2 86/119, M3 57/117, M4 10/39, V1 17/22, V2 27/45, V3 6/25
     - M5, M6, V4, V5
   * - ``rob_top``
     - 7 routed anew, 2 above M4 routed to a tap on the kept wire
     - M1 6/8, M2 39/55, M3 27/63, M4 0/22, V1 6/8, V2 14/23, V3 0/15
     - M5 to M9, V4 to V8

The two top nets that ran above M4, ``u_bank0/cpl_valid`` (12 pieces above M4) and the used flop's chain net ``spare11_flop_1_scan`` (3 pieces), kept every piece above M4 (reports/metal_nets.txt). No cell was added, removed or moved (53,603 cells in the bank and 81,778 at the top, fill included), and the router's check of the whole patched layout found no violation at either level. In 2.1 both levels changed M5 and V4.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - bank trial (base)
     - top trial (base)
   * - setup slack at SS
     - +110.7 ps (+110.5)
     - +62.4 ps (+62.4)
   * - hold slack at FF
     - +14.2 ps (+14.2)
     - +14.3 ps (+14.3)
   * - static IR drop
     - 0.31%
     - 1.09%

``make checks-full-metal-trial`` ran flat timing and 15 own checks (all but ``handoff-sdc``, since the trial has no hand-off) on the merged trial layout, and the spare checks with the stage's lists of used spares and the region rule. All passed: flat setup +72.4 ps and hold +14.5 ps, 6 of the bank's spares and 3 of the top's used, each off its ties and driving a load.

The 2.1 trial was rebuilt without the setting in a folder of its own with the final stage, and its 5_metal and 6_final DEFs and netlists equal those of the 2.1 record.
