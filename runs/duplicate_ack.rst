Release 1.3: acknowledgment of path duplicates
==============================================

Release 1.3 was built by ``make duplicate-ack`` (flow/duplicate_ack/duplicate_ack.mk) on copies of the routed 1.2 databases of runs/full.rst, at eight threads, with the 1.2 stage settings (``metal_keep_wires``). ``signoff run signoff/rob_bank_duplicate_ack.toml --record`` and then ``signoff run signoff/rob_top_duplicate_ack.toml --record`` ran on the layouts of commit f0e9b03, the top's with ``levels`` on the bank's run, and the rows were committed at ed8320f. Both levels give SIGNOFF PASS: the bank with 29 checks, the top with 31, including ``frozen`` from the 1.2 final DEFs, ``equiv`` with the patched RTL and the goals of no cell added, removed, moved or resized.

Trace and patch
---------------

The cone of the acknowledgment pending bits was traced in the 1.2 bank's final netlist with a script of the netlist's drivers and loads (not committed; the plan's section Release 1.3 gives what it found). The 512 pending bits read the event flag and the merge buffer's room only through an inverted set (OR2 ``_25079_`` for 466 bits, ``_31144_`` for 46) and a clear (two AND2). The patch joins the duplicate flag to the set with one OAI21 and gives the 46-bit tree its inverse through an inverter that takes over ``_31144_``'s net. Both spares come from island ``spare01`` of the full mix, at (74.0, 50.0), the only island the patch needed (reports/metal_patch.txt)::

    rob_bank  pending_set    oai21  spare01_oai21_0  OAI21x1  14.6 um  spare01  full
              pending_set_n  inv    spare01_inv_2    INVx2     0.3 um  spare01  full
    rob_top   (none: the loads of revision bit 0 move from u_low/L to u_high/H)

Three development builds came before it, none kept. A NAND2 on the set alone passed timing but failed sign-off's equivalence on 243 pending bits: the 1.2 logic merges each bit's set and clear, and a duplicate meeting an event (a state that cannot be reached, but that the register-by-register comparison takes) then gave another next state. The RTL patch was changed to mask the duplicate's term by the event flag, which keeps set and clear apart in every state and needs one OAI21. Changing the clear as well instead cost four spares and missed setup by 31.2 ps. Taking the flag straight from its register's output cost the ``path_duplicates`` increment 18 ps (+94.1 ps at the final stage), so the flag is taken from ``hold6227``, which copies it into the scan chain beside the register, and the bank's worst path is back to 1.2's.

.. image:: bank_duplicate_ack.png
   :width: 360

The picture (``make picture-duplicate-ack``) shows the 1.3 bank with its 17 islands (magenta), the two used spares in red, the other cells in grey and the SRAMs in blue.

Wires and masks
---------------

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - masks changed (shapes removed/added)
     - masks kept
   * - ``rob_bank``
     - 4 routed anew, 2 with new branches, 2 above M4 routed to a tap on the kept wire (``_06758_``, ``_16304_``, 3 pieces above M4 each, all kept)
     - M1 11/12, M2 72/116, M3 61/152, M4 13/66, V1 11/12, V2 26/53, V3 9/42
     - M5, M6, V4, V5
   * - ``rob_top``
     - 2 routed anew (revision bit 0's tie-low net loses its wire, the tie-high's gains one)
     - M1 1/1, M2 5/5, M3 3/4, V1 1/1, V2 2/2
     - M4 to M9, V3 to V8

No cell was added, removed or moved (53,603 cells in the bank and 81,778 at the top, fill included). The stage found no wire end without a pin on the changed nets at either level, and the router's check of the whole patched layout found no violation. The bad patch of tests/cases/metal_dead_end, which moves the 46 bits' loads instead of taking over their net, leaves ``_16304_`` ending on M4 at (75.465, 69.468) and fails ``make duplicate-ack-dead-ends-fails`` as expected.

Timing
------

The worst setup and hold path of each level's sign-off run and of flat timing, for 1.2 (the saved runs of its release figures) and 1.3 (``python3 flow/duplicate_ack/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - run
     - check
     - slack
     - start
     - end
     - mode
     - corner
   * - 1.2 bank
     - setup
     - +110.5 ps
     - ``ack_ready``
     - ``u_acknowledge_buffer.count[4]$_SDFF_PP0_/D``
     - func
     - SS
   * - 1.2 bank
     - hold
     - +14.2 ps
     - ``u_execute.w_context[0]$_DFF_P_/QN``
     - ``u_read.x_arg0[2]$_DFF_P_/SI``
     - func
     - FF
   * - 1.3 bank
     - setup
     - +112.8 ps
     - ``ack_ready``
     - ``u_acknowledge_buffer.count[4]$_SDFF_PP0_/D``
     - func
     - SS
   * - 1.3 bank
     - hold
     - +14.2 ps
     - ``u_execute.w_context[0]$_DFF_P_/QN``
     - ``u_read.x_arg0[2]$_DFF_P_/SI``
     - func
     - FF
   * - 1.2 top
     - setup
     - +62.4 ps
     - ``ing_valid[3]``
     - ``u_lane3.spare_word[67]$_DFFE_PP_/D``
     - func
     - SS
   * - 1.2 top
     - hold
     - +14.3 ps
     - ``u_lane2.spare_word[28]$_DFFE_PP_/QN``
     - ``u_lane2.spare_word[36]$_DFFE_PP_/SI``
     - func
     - FF
   * - 1.3 top
     - setup
     - +62.4 ps
     - ``ing_valid[3]``
     - ``u_lane3.spare_word[67]$_DFFE_PP_/D``
     - func
     - SS
   * - 1.3 top
     - hold
     - +14.3 ps
     - ``u_lane2.spare_word[28]$_DFFE_PP_/QN``
     - ``u_lane2.spare_word[36]$_DFFE_PP_/SI``
     - func
     - FF
   * - 1.2 flat
     - setup
     - +72.4 ps
     - ``ing_valid[3]``
     - ``u_lane3.spare_word[67]$_DFFE_PP_``
     - func
     - SS
   * - 1.2 flat
     - hold
     - +14.5 ps
     - ``u_bank0/u_execute.w_context[0]$_DFF_P_``
     - ``u_bank0/u_read.x_arg0[2]$_DFF_P_``
     - func
     - FF
   * - 1.3 flat
     - setup
     - +72.4 ps
     - ``ing_valid[3]``
     - ``u_lane3.spare_word[67]$_DFFE_PP_``
     - func
     - SS
   * - 1.3 flat
     - hold
     - +14.5 ps
     - ``u_bank2/u_execute.w_context[0]$_DFF_P_``
     - ``u_bank2/u_read.x_arg0[2]$_DFF_P_``
     - func
     - FF

The new path's own slack, through the two used spares (``make duplicate-ack-paths``, reports/patch_paths_*.rpt, on the final parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - worst path
   * - setup
     - +227.0 ps
     - +706.5 ps
     - ``u_execute.event_row[6]`` through the merge buffer's key compare, the OAI21 and the set tree to ``u_pending.acknowledge_pending[456]``
   * - hold
     - +268.5 ps
     - +123.1 ps
     - ``u_execute.count_path_duplicate`` through ``hold6227``, the OAI21 and the set tree to ``u_pending.acknowledge_pending[458]``

The bank's worst setup path gained 2.3 ps against 1.2 (+112.8 against +110.5 ps at SS), and every other figure of the sign-off runs stayed within 0.1 ps or 0.1%: top setup +62.4 ps, hold +14.2 and +14.3 ps, static drop 0.31% (bank) and 1.09% (top), power 27.82 and 128.00 mW, clock skew 14.4 and 16.9 ps.

Own checks on the merged layout
-------------------------------

``make checks-1.3`` ran every own check on the 1.3 layouts with the 1.0 targets and the 1.3 sign-off runs, and all passed: flat timing (func SS setup +72.4 ps, FF hold +14.5 ps, TNS 0), Liberty against flat timing (within 3.6 ps), hand-off constraints (24 figures within 0.187 ps of sign-off), clock at the bank boundary (-4.1 to +1.3 ps), clock-path slew (worst 85.2 ps at SS), channels (at most 12.000 um), keep-out, PLL pins (13 timed in both modes) and rail (0.165%), pin sides and order against doc/pins/full, chains (342 to 343 flops in the bank, 181 to 343 at the top), SLVT (5.0% and 3.6%), start utilization (56.2% judged on the 1.0 freeze netlist, 57.0% of 1.3's own synthesis printed), scan shift and reset outputs. The spare checks with the region rule passed with the stage's lists of used spares: 2 of the bank's 323 spare gates and flops are used and the others stay on their ties, and the top uses none of its 847.

Function
--------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off bench on the patched copy (both levels)
     - 4.000, 0.998 and 2.613 records per cycle (targets 3.9, 0.97, 1.5), latency 11 cycles (at most 15); bank lines 100%, branches 99.4%, mutants 29 of 30 (control 19 of 20); top lines 100%, branches 99.7%, mutants 29 of 30 (control 20 of 20)
   * - ``make duplicate-ack-bench``, ``-synth``, ``-netlist``
     - CHECK PASSED on the 1.3 RTL, its synthesis and the final netlists: 12 cases, 61 duplicates answered within 16m + w + 24, least margin 19 cycles (case 7), longest 330 of 370 cycles (case 8c), 921 acknowledgments checked
   * - ``make duplicate-ack-bench-1.2``
     - the bench fails on the 1.2 RTL and final netlists as it must, 9 of 12 cases, with the lost-word finding of case 1
   * - ``make duplicate-ack-bench-bound-fails``
     - with the bound 40 cycles short the bench fails with 18 bound findings and no other
   * - ``make duplicate-ack-cost``
     - the workload at 4.000 records per cycle without duplicates and 3.899 with one record in sixteen retransmitted (no target); completion latency 14 and 13 cycles at most

The mutants that survive the sign-off bench are those of 1.2: at the bank bit 20 of the ``path_gaps`` sum and ``path_duplicates[36]`` stuck at 0, which no bench run can count to and the deposit testbench catches, and at the top the core reset synchronizer's test bypass, which ``make reset-bypass-mutant`` catches on the sources that 1.3 shares with 2.1 and 1.2 (its reset control is unchanged).

Models
------

``make model`` (model/murphi/run.sh, run with ``MODEL_THREADS=4`` on the files of commit 1488d6e, 16 min 33 s in all) gave every result as expected:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - ``messages-sender``, 1.3 rule
     - pass
     - 9,170,866
     - 170 s
   * - ``messages-sender-1.2``, 1.2 rule
     - fails on "sender retransmits a bounded number of times" with a 13-step counterexample (tests/cases/duplicate_ack_model_counterexample/steps.txt): a lost word and then retransmissions, which the directed bench plays at the ports as its case 1
     - 20,415
     - 0 s
   * - ``messages-sender-1.2-stalled``, 1.2 rule with the bound at its ceiling
     - pass: no other property of the model fails under the 1.2 rule
     - 6,181,706
     - 96 s
   * - ``messages-report-other-path``, a report that takes the other path's ``next_seq``
     - fails on "final report equals final state"
     - 9,238
     - 0 s
   * - ``pipeline-pending``, 1.3 rule
     - pass
     - 620,730
     - 35 s
   * - ``pipeline-pending-1.2``
     - fails on "a duplicate's key stays pending until a newer state is reported"
     - 2,662
     - 0 s
   * - ``pipeline-late-clear``, a clear from W2 that wins over a set
     - fails on "duplicate's bit cleared without a newer word"
     - 161,051
     - 4 s
   * - ``messages``, ``messages-resets``, ``pipeline`` and their earlier failing variants
     - as before: the three pass (12,778,106, 2,548,896 and 371,293 states) and every variant fails on its finding
     -
     -

``make model`` at its default eight threads on commit a4ecc5c gave the same results in 16 min 22 s (``messages-sender`` 155 s, ``messages`` 213 s against the 300 s limit) and wrote the counterexample's steps unchanged. The sender runs are small (one connection, only sequence 0 sent, no resets) and the pending run has one row, because fuller ones did not finish within the 300 s limit (57 million states with two sequences, 26.5 million with two rows). The model leaves out ``set_path``, sequence wrap, the path mask, the counters and the latency bound.
