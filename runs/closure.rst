Closure: PLL control pins, SRAM power in the drop, and one clean make signoff
===========================================================================

After the sign-off of 7923d47 and affe8f2 the design was still not signed off. The own check ``pll-pins`` missed, because ``test_mode`` drove ``BYPASS`` directly and held ``RESET`` and ``CFG`` in shift, and the PLL's view gave ``BYPASS`` no timing check. ``BYPASS``, ``RESET`` and ``CFG`` are now each driven by a register on ``ref_clk``, and the PLL's views give each of them setup and hold against ``REFCLK`` (design review rows 20 to 29 give the cases that shaped the change). The IR runs charge each SRAM 2 mW on top of what its Liberty gives on the workload, and the bench gained the ``purge`` run and 2^16 duplicates in ``edges``.

Trial runs
----------

A first clean rebuild of both levels (not committed as a record) failed in three places.

- The bank's synthesis had changed: once synthesis was offered the flop with asynchronous set and clear for the PLL control registers, the bank, which has no use for it, mapped to 20,204 cells instead of 20,155, and its new layout missed the slew limit at SS at 15 pins (``rebuffer1322/A`` 0.340 ns against 0.32). Only the top's synthesis is offered that flop now (commit 7947d8b), and the bank came back to the layout of 7923d47, with setup +29.7 ps and hold +12.8 ps.
- At the top, the root of the ``test_mode`` tree drove 16 buffers over 211 um of the spine, and the far one saw 0.3206 ns at FF against 0.32. With 16 loads a level the top level splits in two by location (commit d246a65).
- The scan shift check raised ``test_mode`` with ``core_rst_n`` high from the start, so the PLL control registers were never reset and 74 of 75 chains read 3 unknown bits. It now enters test mode as the specification says (commit f129863).

The clean run
-------------

The run was made in a fresh clone of commit 1ca4785 with ``build`` pointing at an empty folder and ``THREADS=8``: ``make signoff`` rebuilt both levels to GDS and views, wrote the PLL and hand-off views, ran ``signoff run --record`` on ``rob_bank`` and then ``rob_top``, and ran ``make checks``. It took 17 min 21 s on 15 cores. ``make handoff`` followed on the same build.

::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, faults, record
    PASS pll-pins: func at ss: all 13 PLL pins timed; func at ff: all 13 PLL pins timed;
         shift at ss: all 13 PLL pins timed; shift at ff: all 13 PLL pins timed
    PASS clock: ss: bank port registers against the top's -1.5, -1.3, -5.3, -5.4 ps (within 30 ps)
    PASS flat-timing: flat_func_ss setup 33.0 hold 39.4; flat_func_ff hold 13.0; flat_shift_ff hold 13.0 (ps)
    0 of 12 checks failed

The worst PLL control pin slack is 9,618 ps of setup at SS and 45.0 ps of hold at FF (``BYPASS``), the same in both modes, and ``LOCK`` has 203 ps against its one-period bound at SS in function. The ``rebuilt`` check proved the committed PLL views and pin tables equal the ones the run wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - before (7923d47, affe8f2)
     - after (1ca4785)
   * - bank setup at SS, hold at FF
     - +29.7 ps, +12.8 ps
     - +29.7 ps, +12.8 ps
   * - top setup at SS, hold at FF
     - +90.8 ps, +12.7 ps
     - +67.3 ps, +13.5 ps
   * - flat, worst setup and hold
     - +33.0 ps, +11.1 ps (shift FF)
     - +33.0 ps, +13.0 ps (func and shift FF)
   * - bank power, IR drop
     - 13.7 mW, 0.24%
     - 27.6 mW, 0.24% (SRAMs 2.7 to 3.2 mW)
   * - top power, IR drop
     - 63.4 mW, 0.60%
     - 127.0 mW, 1.08% (SRAMs 2.1 to 2.7 mW, PLL 3.0 mW)
   * - PLL rail drop
     - 0.17%
     - 0.165%
   * - top cells, logic after layout
     - 7,137 (synthesis)
     - 7,240 (7,293 at synthesis)
   * - SLVT share, bank and top
     - 1.8%, 3.7% or 2.7% (two records disagreed)
     - 1.8%, 4.1%
   * - mutants, all and control
     - bank 100%, 95%; top 96.7%, 95%
     - bank 100%, 100%; top 96.7%, 100%
   * - own checks
     - 10 of 11 (``pll-pins`` missed)
     - 12 of 12

The top's setup margin fell from +90.8 to +67.3 ps on a new placement of the top with the control registers and the ``ref_clk`` tree, and stays above the bank's. The two earlier SLVT figures of the top disagreed, and the cause was not traced. Both are replaced by the 4.1% of this run's ``slvt`` check, which the README and this record now give alike.

Summed over the two levels, the core rails drop by 0.24% in the bank and 1.08% on the top grid, 1.32% against the 2% of the requirements. Every SRAM carries at least 2 mW in both runs (``power/instances.tsv`` and the watts given to the drop analysis), and the PLL carries 3.0 mW.

Not run or still weak
---------------------

- The top mutant that ties the core reset synchronizer's output to both its second stage and the raw reset survives (tb/README.rst). No port difference was found, and it changes SRAM writes while ``core_rst_n`` is low, so an equivalence proof at the macro pins cannot show it harmless. No proof was run.
- ``make purge-faults`` (12 of 12 caught) runs outside CI, as do ``make mutant-tests`` and ``make checks-fails``.
- The optional tree-shaped pending search in the bank was not made: the bank's worst path still has +29.7 ps at SS.
- SRAM timing and power rest on the kit's typical-only views, and the PLL's on data-sheet estimates.
