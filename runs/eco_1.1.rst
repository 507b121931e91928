ECO of release 1.1: 48-bit counters on the routed 1.0 layouts
=============================================================

Release 1.1 widens the bank's eight counters to 48 bits and changes ``ID`` to 0x524F4202 (see the plan, Release 1.1). Both changes were made as ECO stages on the routed 1.0 databases, which ``make`` rebuilds byte for byte: the bank and top netlists of the rebuild have the SHA-256 that runs/release.rst gives for 1.0.

The bank's patch
----------------

Synthesis of the whole patched RTL gives 20,705 cells against 20,155 for 1.0, 550 more and 128 more registers. The patch itself, written against the 1.0 nets and synthesized alone without clock gates (``eco/rob_bank_counters_upper.v``), has 699 cells, 128 of them registers. It is larger than the difference of the two syntheses, because its carries and its read path cannot share the 1.0 incrementers and read mux, whose inner nets the patched synthesis reuses.

The counters stand in the south middle of the bank, between 35 and 47 um across and 6 and 25 um up. Each new register started at its counter's centre and every other patch cell between the pins that it joins. The legalizer, with every 1.0 cell locked, moved 244 of them over 12 rows, at most 12.0 um, into the free sites there. The new registers hang on their counters' clock leaves: 8 or 9 registers now share each clone of the gated counters' clock gates (5 or 6 before), and the ungated counters add 3 or 4 to leaves of 51 to 62. They joined six scan chains in groups of eight, which now hold 341 to 365 flops.

.. image:: eco_bank.png
   :width: 480

The picture, drawn by ``make picture-eco-bank`` from the DEF of the release build of 7c3a54b, shows the bank of release 1.1 with the ECO's cells in red among the low halves of the counters in green, the other cells in grey and the SRAMs in blue.

Repair added five hold buffers and one buffer for slew on the new nets, with every 1.0 cell out of its reach, so the ECO added 706 cells: 699 of the patch, the tap buffer below and those six. Fill and decap cells came out of the whole bank for the legalizer and were placed again in the sites left free. Against 1.0, 855 fill and decap cells are gone and 261 are new, so the bank lost the decap of the sites that the patch took. The ECO touched 1,067 nets, which were routed again incrementally, and the router ended with no violation.

What failed on the way
----------------------

Each of these was found by a run and fixed at its cause before the runs below.

- The first patch took each carry from bit 31's old and next values. The next value comes out of the low half's incrementer late in the cycle, so a ripple through the new upper half missed setup by 558 ps at placement. The carries now come from the low half's registers and the registered step, and the patch is synthesized with the arrivals it meets in the layout, so its carries are trees.
- The patch's ports had been renamed and the ECO script's net map still used the old names, so the low half's bits were left on nets of their own. The script now stops on any patch port that has no net.
- Synthesis put the upper half of ``records`` behind a clock gate of its own, and the ECO hung its registers on the counter's leaf instead, so the carry was lost: ``equiv`` found 16 registers that differ. Patches are synthesized without clock gating now (``SYNTH_CLOCK_GATING=0``), and the ECO script stops on a patch register that is not clocked from a port.
- Hold repair resized two 1.0 hold buffers, and the legalizer then moved them, so ``frozen`` failed on placement (``hold4579`` and ``hold4693``). The 1.0 cells are now out of repair's reach.
- Detailed routing in a session of its own left 321 nets partly wired, because the global routes of the ECO session were gone. The ECO routes in one session and saves the globally routed database on the way.
- New cells and nets were named with bare brackets, which read as bus bits, so the netlist written for sign-off had a cell and a net of one name and partial parasitics. Names are escaped as the flattened layout escapes them.
- At the top, ``scan_out[35]`` missed setup by 8.6 ps against the ECO views. The bank's ``scan_out[3]`` arc had grown by 63 ps, because new registers of ``duplicates`` loaded the clock gate clone that clocks the last flop of chain 3. Each register now takes the least loaded leaf of its counter, leaves that clock a register on a port path are left alone, and a port register that the patch reads is tapped through a buffer (one, ``duplicates[17]``). The arc grew by 14 ps in the end.

The top's patch
---------------

The patch of the two ``ID`` bits that change has 8 cells: a decode of address 0 on a read, an AND on bit 0 and an OR on bit 1 of the read word's next value, placed beside ``u_apb_regs.read_word``. Repair added nothing, and the 24 nets that the patch touched were routed again. Sign-off counts 24 nets rerouted at the top, so no other wire changed. In the bank it counts 1,197, because the router also moved 130 neighbours of the 1,067 touched nets.

Sign-off
--------

These are the runs of the layouts that ``make eco-bank eco-top`` built from commit a80213b on the 1.0 rebuild. The ``make signoff`` of release 1.1 (commit 7c3a54b, runs/release_1.1.rst) rebuilt the same layouts byte for byte and gave the same figures.

::

    SIGNOFF PASS rob_bank_counters48: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        5 of 5 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - bank cells added, removed, resized, moved
     -
     - 706, 0, 0, 0 (goal: at most 720 added)
   * - bank nets routed again
     -
     - 1,197
   * - bank setup at SS, hold at FF
     - +29.7 ps, +12.8 ps
     - +28.8 ps, +9.1 ps
   * - bank power, IR drop
     - 27.63 mW, 0.237%
     - 27.75 mW, 0.237%
   * - bank utilization, wire
     - 73.1%, 174,526 um
     - 74.4%, 182,052 um
   * - bank mutants, all and control
     - 100%, 100%
     - 96.7%, 95.0%
   * - top cells added, removed, resized, moved
     -
     - 8, 0, 0, 0 (goal: at most 10 added)
   * - top setup at SS, hold at FF
     - +67.3 ps, +13.5 ps
     - +67.4 ps, +13.5 ps
   * - top power, IR drop
     - 127.0 mW, 1.08%
     - 127.5 mW, 1.09%
   * - flat, func SS setup and FF hold
     - +33.0 ps, +13.0 ps
     - +28.7 ps, +10.0 ps

The two bank mutant survivors are new draws in the counters (bit 20 of the ``path_gaps`` sum and ``path_duplicates[36]`` stuck at 0), which no run of the sign-off bench can reach. The deposit testbench catches both on patched copies of the 1.1 RTL (``make counters-deposit-mutants``, cases in ``tests/cases/counters_mutants``).

The upper bits are covered by the proof of the counters unit (``make counters-proof``, 3 to 6 s) and the deposit testbench, which passes on the patched RTL, its synthesis and the ECO netlist (117 reads each) and fails on the 1.0 RTL::

    release_1_0: COUNTERS FAIL 56 of 117 reads (1 s)
    FAIL read bank 0 records: 000000000000000a, expected 000000010000000a
