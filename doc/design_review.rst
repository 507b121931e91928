Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below came with a failing case. A second round of cases on the same plan followed (rows 15 to 19). A third review, of the change that drives the PLL control pins from registers on ``ref_clk``, was given only the requirements, the plan and the proposed change (rows 20 to 29). Release 1.1 had the same kind of review (rows 30 to 35): its first proposal, a ``read_counter`` that clears the counter it reads, was dropped after three findings, and the 48-bit counters that replaced it were reviewed in turn. The plan of the compact derivative, release 2.0, was worked through against the figures of the released layouts (rows 36 to 38). The plan of release 2.1, the compact product with spare cells, was worked through against the 2.0 layouts and the flow (rows 39 to 43), and that of release 1.2, the full-size product with spare cells, against the 1.0, 1.1 and 2.1 records and the flow (rows 44 to 48). The change of release 1.3, which acknowledges path duplicates, was worked through against the interface, the bank's event logic, the message model and the 1.2 records (rows 49 to 51). The plan of release 3.0, the deep-window derivative, was worked through against the bank's pipeline, the benches, the constraints and the 2.0 and 2.1 traces (rows 52 to 55). The points of the first 3.0 pass that an integrator of the block would still reject were worked through against its record and layouts (rows 56 to 64). The plan of release 1.4, power at sustained load, was worked through against the bank's execute stage, the locked workload, the 1.3 power and drop figures and the draft limits (rows 65 to 69). The last column names the bench run (``+test=NAME``), model or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One connection on four lanes, paths 1 and 2 back to back: with a select by connection and one path SRAM read per record, path 2 takes path 1's SRAM word and wipes paths 2 and 3.
     - serious
     - Both path SRAMs are read and written for every request, so a connection's 128 path bits travel together.
     - ``single`` (four paths on four lanes, set-path commands between records); pipeline model
   * - 2
     - Completion output held off, queue and merge buffer full, five new connections back to back: records already in the pipeline reach W with no free entry and their completions are lost.
     - serious
     - An event with no entry sets a pending bit for its key and is reported later by a report operation, so no event is lost and ``req_ready`` no longer waits on free entries.
     - ``stalls`` (long output stalls, 512 connections), ``buffers``; messages model
   * - 3
     - Random bank per record on each lane: a 4 x 4 crossbar with head-of-line blocking saturates near 2.6 records per cycle, not 4.
     - serious
     - None to the structure, because the requirements define the crossbar as stalling colliding lanes. Four per cycle is stated for lanes holding four different banks, and random traffic is held to the 800G line rate (1.49 records per cycle).
     - ``workload`` (at least 3.9), ``random`` (at least 1.5)
   * - 4
     - A command waits behind a stalled bank, an APB reset clears the request, and a second command issued right after is answered with the first one's result.
     - serious
     - The core copies command and arguments when it takes the request, reports an idle flag to the APB side, and after an APB reset the mailbox reads busy until the core is idle.
     - ``resets`` (each reset in every cycle of a mailbox transfer); messages model
   * - 5
     - PLL reset and configuration registers cleared by ``apb_presetn``: an APB reset alone drops lock, resets the core and closes every connection.
     - serious
     - The PLL control registers take the core reset synchronized into ``apb_clk`` and reset to a running 800 MHz configuration.
     - ``resets`` (APB reset alone in mid-traffic loses no record)
   * - 6
     - At power-up the PLL clock is stopped, so synchronous resets cannot act and port outputs are unknown.
     - serious
     - ``ing_ready``, ``cpl_valid``, ``ack_valid`` and the core-to-APB handshake are forced inactive by the asynchronously asserted core reset.
     - four-state simulation with the PLL held unlocked; ``pll`` (lock dropped in mid-traffic)
   * - 7
     - With uncertainty, scan flop timing and derate, the X loop has about 0.95 ns, not 1.1 ns.
     - serious
     - Loop budget of 0.95 ns; a separate register copy drives the SRAM write pins; X logic, R1 and W placed as one block between window SRAMs facing in pairs; SLVT allowed.
     - placed timing of ``rob_bank`` at SS (run records)
   * - 8
     - The kit's SRAM Liberty gives 4.4 mW per SRAM at 800 MHz, so a grid sized for 2 mW reads about 0.85% in a bank.
     - moderate
     - Grids sized for the Liberty's power; the SRAM wrapper gates each port's clock while idle.
     - sign-off IR drop at each level; the PLL-rail check
   * - 9
     - Registered ``scan_en`` and ``test_mode`` and scanned PLL controls toggle during shift.
     - moderate
     - ``scan_en``, ``test_mode`` and the scan ports are not registered at the bank pins; ``test_mode`` holds the PLL's reset and configuration pins.
     - scan shift simulation through every chain
   * - 10
     - A completion of connection 37 waits in a stalled queue while 37 is closed and reopened; it is taken as the new connection's.
     - moderate
     - A 2-bit generation, advanced by open, is carried in every completion and acknowledgment.
     - ``reopen``
   * - 11
     - The row three ahead sets bit 101, the row two ahead sets bit 100 and clears both; an OR merge keeps bit 101 and later delivers a segment that never arrived. The kit's SRAM model has wrong ports and ORs writes.
     - minor
     - Newest row replaces older ones; the project's own SRAM model on the Liberty's pins corrupts a read that meets a write to the same row.
     - ``edges`` (directed case); pipeline model
   * - 12
     - Mirrored banks' spine pins land half a pitch off the top's M4 tracks, and no placement aligns M4 and M6 together.
     - minor
     - Spine-edge pins on M4 only; mirrored banks placed where y + H = 0.024 modulo 0.048 um.
     - floorplan check; top routing
   * - 13
     - About 200 APB flops need a chain of their own, so the top needs 10 core chains and 1 APB chain.
     - minor
     - Chains counted per domain from the netlist.
     - floorplan check (chain lengths and domains)
   * - 14
     - Two lanes put 260 pins into one 12 um channel mouth.
     - minor
     - Each lane's pins spread over about 30 um of the west edge, fed into the mouth by a west edge channel.
     - top global routing overflow; floorplan check
   * - 15
     - The neighbours get no clock in phase with the 800 MHz ports, so a sender clocked 400 ps late leaves too little of the 625 ps budget.
     - serious
     - ``core_clk_out`` leaves from the root of the core tree, and the interface document states how the neighbours' tree must be balanced to it.
     - the clock check of ``make checks`` (integration notes); the arrival at ``core_clk_out`` was measured at SS only
   * - 16
     - A segment delivered by another path first is later dropped below the window on its own path, which then expects that sequence for good.
     - serious
     - A record below the window still updates its path state.
     - ``edges`` (duplicate on a second path)
   * - 17
     - All 512 connections active: merge buffers rarely merge, fill, and hold ingress near one record per cycle.
     - serious
     - Pending bits and report operations replace the ``req_ready`` watermark, so records keep retiring and the last state of every key is still reported.
     - ``stalls``, ``buffers``
   * - 18
     - Software holds the PLL in reset to change its configuration, lock falls, and the core reset clears the configuration it just wrote.
     - moderate
     - ``PLL_CONTROL`` and ``PLL_CONFIG`` are reset by ``core_rst_n`` alone, without the lock term, and ``PLL_CONTROL.pll_reset`` holds the PLL in reset.
     - ``pll``
   * - 19
     - Four close and reopen rounds while one completion waits at a stalled output wrap the 2-bit generation onto the old word.
     - moderate
     - A close finishes only after every earlier word of the connection has left the output ports, so the connection cannot be reopened before.
     - ``reopen`` (four rounds with the output stalled)
   * - 20
     - The PLL runs at multiplier 4 and ``core_rst_n`` falls: an asynchronous clear of the control registers sets ``CFG`` to 8 at an arbitrary instant while ``RESET`` stays low. At power-up the PLL is never reset, and its ``LOCK`` starts unknown.
     - serious
     - ``core_rst_n`` sets ``RESET`` at once together with ``CFG`` 8, and ``RESET`` follows ``pll_reset`` again from the third ``ref_clk`` edge after the release, so the PLL relocks after every ``core_rst_n``.
     - ``pll`` (core reset with ``ref_clk`` stopped); ``reset-outputs`` check
   * - 21
     - Test mode ends with ``PLL_CONTROL`` and ``PLL_CONFIG`` holding shifted data: the PLL restarts at a random multiplier, possibly above 800 MHz.
     - serious
     - ``RESET`` stays high after test mode until the next ``core_rst_n``, and the specification leaves test mode through a core reset.
     - ``pll`` (test mode entry and exit)
   * - 22
     - ``PLL_CONFIG`` written in the transfer after ``pll_reset`` is cleared: ``CFG`` takes a mixed value on the edge where ``RESET`` falls, and the PLL runs on it.
     - serious
     - A ``PLL_CONFIG`` write is refused with ``pslverr`` unless ``pll_reset`` is set, so the multiplier is stable from the clear to the next set, and ``CFG`` is loaded only while ``RESET`` is high.
     - ``pll``
   * - 23
     - A multiplier above 8 runs ``core_clk`` above the signed-off 800 MHz.
     - moderate
     - A write of a multiplier outside 4 to 8 is refused with ``pslverr``. The lower bound keeps ``core_clk`` at least four times as fast as ``apb_clk`` for the mailbox (see the interface document, section PLL control pins).
     - ``pll``
   * - 24
     - Entering test mode changes ``CFG`` on the edge where ``RESET`` rises, and leaving it changes ``CFG`` on the edge where ``RESET`` falls.
     - moderate
     - ``CFG`` is loaded only while ``RESET`` is already high, so the pins follow ``test_mode`` in the order ``BYPASS``, ``RESET``, ``CFG``, and ``RESET`` is held after test mode (row 21).
     - ``pll``
   * - 25
     - A test pattern pulses ``core_rst_n`` in capture: the control registers clear ``BYPASS`` and ``core_clk`` leaves ``ref_clk`` mid-pattern.
     - moderate
     - The specification holds ``core_rst_n`` high while ``test_mode`` is high, and the shift constraints hold it so.
     - shift mode of sign-off
   * - 26
     - Software sets and clears ``pll_reset`` in two transfers: the PLL sees a reset of one or two reference cycles, and a ``pll_lock`` read right after the clear can still show the old lock.
     - moderate
     - The software sequence waits until ``STATUS.pll_lock`` reads 0 before it writes ``PLL_CONFIG`` and clears ``pll_reset``. No new status bit was added, because the lock bit already shows that the reset has reached the PLL.
     - ``pll``
   * - 27
     - The control registers are off the scan chains, and nothing counts them.
     - minor
     - The scan-chains check lists every register kept off the chains with its reason.
     - ``scan-chains`` check
   * - 28
     - Hold at the PLL's control pins depends on a ``ref_clk`` tree that the plan does not describe.
     - minor
     - ``ref_clk`` gets a tree of its own, with ``REFCLK`` and the control registers as its sinks, and the PLL's view gives each control pin setup and hold against ``REFCLK``.
     - ``pll-pins`` check; sign-off timing in both modes
   * - 29
     - A ``LOCK`` that chatters during acquisition releases and resets the core again.
     - note
     - None to the design. The specification takes ``LOCK`` to rise once and stay high while locked.
     - not covered: the PLL model's lock does not chatter
   * - 30
     - A read-and-clear of ``records`` at 1000 returns 1000 and restarts the counter, and ``apb_presetn`` falls before ``MBX_RESULT_LO`` is read. The APB reset clears the result without setting ``aborted``, so the 1000 events are lost and software cannot tell the loss from a command that never ran.
     - serious (proposal dropped)
     - No clear in hardware. Counters run free and a read has no side effect, so neither reset loses a count, and 1.1 widens them instead (row 33).
     - none needed: the proposal was not built
   * - 31
     - A report operation after a read-and-clear carries the previous command's op and ``arg0`` down the pipeline, because those registers load only on a taken request, so a clear decoded from them without the command flag clears ``deferred`` again every few cycles.
     - moderate (proposal dropped)
     - None with the proposal dropped. A new decode of a command field in W is qualified by the command flag, as every 1.0 decode is.
     - ``equiv`` of the 1.1 bank against the patched RTL; ``stalls`` and ``buffers`` (report operations)
   * - 32
     - 1.0 ignores ``arg0[31:3]`` of ``read_counter`` and ``MBX_ARG0`` keeps its value between commands, so a 1.0 driver that leaves bit 3 set would clear counters on 1.1 without ``ID`` telling it.
     - moderate (proposal dropped)
     - The 48-bit change keeps every 1.0 result bit as it was, and ``ID`` reads 0x524F4202 in 1.1.
     - ``mailbox`` (reads ``ID``); every 1.0 run passing unchanged on the 1.1 RTL; deposit testbench (reads ``ID``)
   * - 33
     - ``deferred`` at 0xFFFF_FFFF with one event on its way must read 0x1_0000_0000, but an ECO that carries into the upper half on an all-ones detect of the low half returns 0, and a step of 2 from 0xFFFF_FFFE never passes all ones, so that wrap is lost.
     - moderate
     - The update and the read of ``deferred`` are full 48-bit sums. The ECO takes both carries from the low half plus the late term, which is the step and the read term at once.
     - proof of the counters unit; deposit testbench (steps of 2 and reads with the term on its way, across 2^32 and 2^48)
   * - 34
     - A bank needs 2^32 events to set bit 32, a bench run lasts about 320,000 cycles, and the reference model kept 32-bit counters, so the unchanged bench passes on the 1.0 RTL and on upper bits stuck at 0.
     - serious
     - A proof of the counters unit against a 48-bit reference, on a solver that handles wide sums, and a testbench that deposits values just below 2^32 and 2^48 into every counter of every bank and reads across each wrap on the RTL and on the netlists. The reference model's counters are 48 bits.
     - ``counters-proof`` (and its failing case); ``counters-deposit`` (RTL, synthesized and ECO netlists), which fails on the 1.0 RTL
   * - 35
     - With only flat timing and the top's sign-off run again, the top's ``levels`` check finds no bank run on the new GDS, and the bank's own routing, DRC, slew, equivalence and scan checks never see the ECO cells.
     - serious
     - An ECO sign-off configuration for each level with the same limits and a ``[frozen]`` table. The bank's run goes first and its views are written from the ECO database, then the top's run, flat timing and the own checks follow on the 1.1 layouts.
     - sign-off of ``rob_bank_counters48`` and ``rob_top_counters48``; own checks on the 1.1 layouts
   * - 36
     - A bank die of 80.6 x 104.22 um is 8,400.1 um2, over the 8,400 um2 goal, and 80.6 um is no whole number of 0.054 um sites. 1,453 sites fail the goal, and at 1,451 or 1,452 sites the east banks' origin, which snaps to the 0.048 um M4 grid, leaves an east channel of 12.002 or 12.008 um.
     - moderate
     - The bank core is 1,450 sites (80.46 x 104.22 um, 8,385.5 um2), and the top's die width is the snapped east-bank edge plus 12 um. The banks' y origins snap toward the middle channel, so no north or south channel exceeds 12 um either (234.924 x 244.38 um).
     - sign-off's die-area goals of ``rob_bank_compact`` and ``rob_top_compact``; own checks ``channels`` and ``utilization`` on the compact layouts
   * - 37
     - The 1.1 bump map puts VDD at x = 12.5 + 50k and VSS at 37.5 + 50k um. On a 235 um die the VSS column at 237.5 um falls off, 19 VSS bumps remain against 24, and the east banks' far halves are up to 35.6 um from the nearest VSS column.
     - moderate
     - The compact top has five bump columns a net at a 46.98 um pitch, and its drop was run at floorplan before the outline was fixed.
     - drop at floorplan (runs/top_compact_ir.rst); sign-off's ``ir`` on ``rob_top_compact``; own check ``pll-ir``
   * - 38
     - The compact bank starts near 64.5% utilization, so the own check that holds the start at 56% within 1% fails on it, although the plan keeps every target but the outlines.
     - moderate
     - The compact derivative's starting utilization is 64.5% within 1%, cells and macros over the core. Releases 1.0 and 1.1 keep 56%.
     - own check ``utilization`` on the compact bank (64.5%) and on the 1.0 bank (56%); floorplan check of the compact bank in CI
   * - 39
     - Spare flops with dont_touch, a tied clock and no chain stop the clock tree builder, are unclocked registers that the placement stage's setup check and sign-off's constraint check reject, and fail the chain check, which needs every flop but the PLL control registers on a chain. A fix that used one would also hang a new sink on a clock leaf by metal against 13.9 ps of hold at FF.
     - serious
     - Spare flops are the design's scan flop, not dont_touch, with D on the island's tie-low, CLK on the core clock ahead of the tree so that the tree builder hangs each on a leaf, SE on ``scan_en``, and a place on a chain. A fix that uses one changes only its D and QN wiring. Combinational spares keep tied inputs, open outputs and dont_touch.
     - sign-off of ``rob_bank_spares`` and ``rob_top_spares`` (``sdc``, ``constrained``, ``clocks``); own checks ``scan-chains`` and ``scan-shift``; ``make checks-spares`` (``flops``, ``ties``)
   * - 40
     - A real fix changes the bank's metal and the top's revision in one mask set, but two trials signed off apart leave the top on the base bank. In 1.1, new registers on a bank clock leaf lengthened the bank's ``scan_out[3]`` arc by 63 ps and the top missed setup by 8.6 ps, which only the top's run showed.
     - serious
     - The bank's trial is signed off first and its views are written from its database. The top's trial is built on those views with ``levels`` on the bank trial's report, and flat timing and the own checks run on the merged trial layout.
     - sign-off of ``rob_bank_metal_trial`` and then ``rob_top_metal_trial``; ``make checks-metal-trial`` (``flat-timing`` and the other own checks on the merged layout)
   * - 41
     - The top's 50 x 244 um spine alone needs two columns of about ten islands at a 25 um pitch. Ten islands over the whole top stand about 35 um apart and leave cells about 25 um from one. With one flop in ten islands most have none, and a trial of tie cells alone shows nothing of the gates.
     - serious
     - Islands are placed so that no cell is more than 18 um from one, over every row of each level, and each holds the whole mix with two flops. The top's trial carries a gate change with a spare flop besides the revision flip.
     - ``make checks-spares`` (``distance``, ``mix``) at both levels; sign-off of ``rob_top_metal_trial``
   * - 42
     - The 1.1 patch is incrementers, a wider read mux and 128 registers (18% flops), and its repair added five hold buffers and one slew buffer to 699 cells. A mix scaled from it to 400 spares has about three buffers for twenty islands, where a fix with an 18 um wire or a new flop at 13.9 ps of hold needs a buffer or a delay cell in its own island.
     - moderate
     - One minimum mix in every island (three inverters, three buffers, a delay cell, two NAND2, two NOR2, AOI21, AOI22, OAI21, OAI22, an AO22 in place of the mux that the kit lacks, an XOR2 and two flops, all RVT), with the totals derived from the island count. The 1.1 patch's cells check the mix.
     - the mix table of the integration notes; ``make checks-spares`` (``mix``); both trials mapped onto spares with no kind missing
   * - 43
     - The interface said that ``ID`` tells software whether the counters are 48 bits (0x524F4201 against 0x524F4202). A first metal fix reading 0x524F4203 would make a driver that matches 0x524F4202 fall back to 32-bit reads.
     - moderate
     - The interface document says that the upper three bytes of ``ID`` name the function and the low byte counts metal revisions upward from 0x02, every value from 0x02 up having 48-bit counters, so a driver compares the low byte against 0x02 or more.
     - the interface document, section APB registers; ``mailbox`` with the trial's bench patch, which expects 0x524F4203, in the sign-off of ``rob_top_metal_trial``
   * - 44
     - The 1.2 bank has the sources of 2.1, whose cells and SRAMs (about 5,164 um2) over the 1.0 core (about 9,040 um2) start at 57.1%. The check that holds a level's synthesized netlist to 56% within one point fails on 1.2, unless it is fed the 1.0 netlist, and a claim that 1.2 meets every target would then be untrue.
     - serious
     - The 56% start is met by the outline fixed at the 1.0 RTL freeze, which the locked die goal holds. The check judges the 1.0 freeze netlist in the 1.2 core and prints the start of 1.2's own synthesis beside it, unjudged, with the reason. The README states it so.
     - own check ``utilization`` on the 1.2 bank (``make checks-1.2``) and its cases ``utilization_freeze_far``, ``utilization_own_missing`` and ``utilization_own_unreadable`` (``make checks-fails-1.2``)
   * - 45
     - Islands are fixed after the first global placement, when the channels hold none of the port and hold buffers that come later, so an island's reach cannot yet tell whether it serves only buffers. The islands at the ends of the middle channel, where 2.1's global route overflowed, lie within 18 um of the lane fences anyway.
     - moderate
     - The mix follows the floorplan's geometry: an island whose 18 um reach meets the bank's logic, the spine or a lane fence keeps the full mix, and any other takes the channel mix. 2.1's cure at the junctions (8 um clearance, 40% placement) is kept.
     - ``make checks-spares`` with the region rule on the 1.2 top (``region``), and its cases ``spares_region_spine_channel_mix`` and ``spares_region_no_lane_fence``
   * - 46
     - A flop in a channel island is the only core clock sink for up to about 97 um, and islands south of the banks east of the PLL stand behind its keep-out. Each needs a branch of its own, which unbalanced sets the skew and balanced raises every latency.
     - moderate
     - Channel islands hold no flop, and a channel fix that needs a register takes one of the nearest logic island. The 2.1 skew rise is traced to the sinks that set it.
     - the trace of 2.1 (runs/trace_2.1.rst); sign-off's clock skew of ``rob_top_full``; own check ``clock`` on the 1.2 layouts; ``spares_region_channel_flop``
   * - 47
     - The 1.2 trial reusing 2.1's patches would take only logic islands, so the channel mix, its tie removal and a route inside a 12 um channel of port buffers would never be tried.
     - moderate
     - One more top sample takes a channel island, a delay cell on one bank net in a channel, which the locked bench judges unchanged.
     - sign-off of ``rob_top_full_metal_trial``, with the channel island's delay cell in the stage's list of used spares
   * - 48
     - The metal stage, the island placement and the test-tree repair are shared with 2.1, whose trial ``make signoff`` rebuilds. A stage that keeps standing wires at every level would change the 2.1 trial's masks (3 shapes on M5 and 2 vias on V4) and its DEF would no longer match the 2.1 record.
     - moderate
     - Every 1.2 answer sits behind a setting that only the 1.2 levels and their trial turn on (flow/rob_bank/full.tcl, flow/rob_top/full.tcl), and the release run compares the 2.1 and 2.1 trial DEFs and netlists with the 2.1 record's SHA-256.
     - the SHA-256 comparison of the 1.2 release record for 1.0, 1.1, 2.0, 2.1 and the 2.1 trial
   * - 49
     - A first plan had a path duplicate make its word at once, with the ``next_seq`` that a report operation selects. That select is indexed by the row's lowest pending path, or path 3 when none is pending, not by the record's path. With path 2 at 100 after a lost word, path 3 at 5000 and nothing pending, a retransmission of 99 on path 2 makes (c, 2, 5000) and acknowledges 100 to 4999, which never arrived. Joining the duplicate flag at the root of the report term instead keys the word to path 3 or makes none.
     - serious
     - A path duplicate sets the pending bit of its key, and a report operation, which already selects that path's state, makes the word. ``deferred`` still counts only events that found no room. A direct word would need the 32-bit select indexed by the record's path, more select logic than the islands within reach hold.
     - ``make duplicate-ack-bench`` case 2 (a duplicate on path 2 while path 0 is pending, and with path 3 at another value), and ``make duplicate-ack-bench-1.2`` on the 1.2 netlists, where it must fail; equivalence of the bank with the patched RTL in the sign-off of ``rob_bank_duplicate_ack``
   * - 50
     - The message model's checker has no fairness. With one merge buffer entry and a sender with a window of one that may retransmit at any time, the sender retransmits 0 again and again while the buffered word never leaves. The retransmission count then passes any bound with no word lost, so the stall criterion fails the 1.3 rule as well, while the model's drain check passes the 1.2 rule.
     - moderate
     - Retransmission is a timeout, enabled only while nothing of its key is in flight (no record in the pipeline, no merge buffer entry or pending bit and no word queued), and the count is of retransmissions since the last acknowledgment that the sender took.
     - ``make model``, whose message model must fail under the 1.2 rule and pass under the 1.3 rule
   * - 51
     - ``open`` clears every ``next_seq`` to 0. A path that starts at 0x9000_0000 sends its first record after ``open`` and before its ``set_path``, and 0x9000_0000 - 0 is at least 2^31, so the record is a path duplicate. 1.2 counts it and makes no word, but 1.3 makes (c, p, 0), which the sender reads as acknowledging 0x7000_0000 sequences that it never sent.
     - moderate
     - The interface requires a path's records to follow its ``set_path`` unless the path starts at 0, and states the outcome of a record taken between the two.
     - ``make duplicate-ack-bench`` case 7 (a record between ``open`` and ``set_path``, against the outcome that the interface states)
   * - 52
     - The 256-bit loop took about 660 ps in synthesis, and placement then used 266 to 286 ps of the 293 ps left. A 512-bit loop planned at about 800 ps in synthesis would be 113 to 133 ps short once placed, and the context SRAM moved beside the port side would put its write copy beyond two SRAM widths, across a column with no gap for buffers.
     - serious
     - The loop is shortened before its first placement: both 256-bit halves are searched at once and joined by the lower half's carry and all-ones flag, the head is kept one-hot beside its binary form, and each half's head is encoded before the join. It is judged on the placed and globally routed 3.0 bank, and the context's write copy and the event registers are fenced in the X block.
     - placed timing of the 3.0 bank (``make place-bank-deep``, the loop's own slack in its log), calibrated by the 1.2 bank at the same stage; sign-off of ``rob_bank_deep``; ``make deep-loop`` for the structure alone
   * - 53
     - Five window-wide registers add 1,280 flops, not 1,024, and 17 chains would average 399. With 18 chains the top has 83 scan ports, but the 1.x top constraints time ports 0 to 73 on ``core_clk`` and port 74 on ``apb_clk``, so a core chain at port 74 would be held to the APB clock and later ports would have no delay, and the top floorplan script places 75 pairs and stops.
     - moderate
     - The chain counts are settings of each release, from which the top's first chain port and south pin rows follow, and the constraints take the APB chain as the last scan port. The first synthesis counts 7,753 bank flops with the one-hot heads, which the plan's 6,800 left out, so 3.0 has 20 bank chains and 91 top scan ports. The 1.x values stay the defaults.
     - early checks of both 3.0 levels (``make early-bank-deep``, ``make early-top-deep-ci``), ``make check-scan-ports-top-deep-fails``, the own scan-chain, scan-shift and pin checks (``make checks-3.0``), and the 1.x DEFs and netlists rebuilt byte for byte
   * - 54
     - The 1.3 directed bench sends a record that must set no pending bit at ``segment_next`` + 256 + ``random_below(1024)``, which lies inside a window of 512 in about 90% of seeds. The locked bench lists 0x024 as unlisted, and the model indexes by ``segment[7:0]``, ``base[7:0]`` and ``arg0[1:0]``.
     - moderate
     - The 3.0 bench patch derives the model's bit, head and word field from W, moves every above-window offset to 512 or more in every bench that 3.0 runs, and reads and writes ``WINDOW`` in place of the unlisted 0x024.
     - ``make deep-bench``, ``make deep-directed-bench`` on the RTL and ``deep-directed-bench-synth`` and ``-netlist`` on the netlists, ``make deep-bench-1.3-fails``
   * - 55
     - With ``ID`` 0x524F4203 on both products, a driver must read 0x024 to learn W, which ends in ``pslverr`` on every earlier release, and a 3.0 revision 0x04 would meet the rule written for 1.3's next fix. ``read_window`` words 4 to 7 cannot be addressed through ``arg0[1:0]``.
     - moderate
     - The deep-window function has its own code (0x524F44) with revisions from 0x01, ``WINDOW`` is read only where ``ID`` names that function, and ``read_window`` takes ``arg0[2:0]``.
     - ``make deep-bench``: cases ``registers`` (in ``mailbox``) and ``words`` (in ``edges``)
   * - 56
     - The gates of window SRAMs 2 to 4 hung on branch buffers beside the root buffer at the bank's south-east corner, up to 213 um of clock wire from their gates, so their clock pins saw 161.3 ps at SS against 85.2 ps in 1.2.
     - moderate
     - A branch longer than 120 um gets its buffer at the midpoint between the tapped buffer and its gates (3.0 only). The worst clock pin of both levels is 99.7 ps at SS, under the 125 ps asked.
     - ``make checks-3.0`` (clock-slew) on the layouts of 81403fa; sign-off of both 3.0 levels (runs/deep.rst, section Clock-path slew)
   * - 57
     - The placed 3.0 bank had 6.0% of its die above 100% of what detailed routing can fill, against 0.8% in 1.2, all of it horizontal over the east window column and the SRAMs behind it, where only M6 crosses 17 um.
     - moderate
     - Not met. Routability-driven placement, a taller X-block fence and a fence for the counters reached 5.5% at best, against the 2% asked, so the frozen placement was kept. The routes close with no violation.
     - the placement stage's global route of each attempt (runs/deep.rst, section Congestion along the east window column)
   * - 58
     - The carry-select join of the 3.0 first-zero unit was proved equal to a plain 512-bit search only in development, so nothing in the repository would catch a wrong join at a head or window the bench does not draw.
     - moderate
     - A committed proof of the unit against a plain reference for every head and window.
     - ``make deep-join-proof``, and ``make deep-join-proof-fails`` on a join by the wrong flag (in CI)
   * - 59
     - ``u_input.take`` stuck at 1 survived a second mutant draw of the 3.0 bank, with no test or proof.
     - minor
     - A reader check and a cone proof from any common state show the op registers equal wherever a stage holds a valid record or command. The step from there to the ports is argued, not proved by a tool.
     - ``make deep-take-proof``, and ``make deep-take-proof-fails`` on two committed cases (in CI)
   * - 60
     - A 1.3 bank netlist under the 3.0 top netlist passed the directed and deposit benches, so no run outside sign-off's gatesim told the bank's window depth on a netlist.
     - moderate
     - The window cases of the 3.0 bench run on the final bank netlist and on the flat final top with its banks, and must fail on the final 1.3 bank under the 3.0 top.
     - ``make deep-bench-netlist``, ``make deep-bench-netlist-1.3-fails`` (in make signoff)
   * - 61
     - The shift bench on a top netlist without a ``scan_in`` bus and ``liberty-true`` on a view without ``scan_in`` had no failing case.
     - minor
     - Cases that derive the bad input from the 3.0 build.
     - ``make checks-fails-3.0``, cases ``scan_shift_top_split_bus`` and ``liberty_scan_in_missing``
   * - 62
     - The floorplan check held the 3.0 bank to its SRAM count, utilization, pins, layers and chains only, so a swapped or turned window SRAM, a moved fence or an open gap behind the east column would pass.
     - moderate
     - Rules for both window columns, their facing across the channel, the context and path SRAMs back to back with windows 6 to 4, and the X-block fence's size, place and members.
     - ``make check-floorplan-bank-deep``, and ``make check-floorplan-fails-deep`` on ten committed edits (in CI)
   * - 63
     - Release 3.0 had no hand-off, so its standalone constraints were never compared with sign-off and the integration notes did not cover it.
     - serious
     - ``make handoff-3.0`` writes build/handoff_3.0, ``handoff-sdc`` runs on it in ``make checks-3.0``, and the integration notes have a section Release 3.0.
     - ``make checks-3.0`` (handoff-sdc, 24 figures within 0.110 ps), ``make checks-fails-3.0`` (the two hand-off cases), ``make handoff``
   * - 64
     - ``make ci`` took 1,255 s on an idle machine, over the 20 minutes asked, and more with the 3.0 checks.
     - minor
     - The steps run in lanes, up to six at once, with the source copies and cell models made once before them. Steps that share a build folder share a lane, and sign-off's RTL checks of the two 3.0 levels run in lanes of their own.
     - ``make ci`` (its last lines give each step's time and the total)
   * - 65
     - The row clear after ``rst_n`` runs through the write copy while no record is in X. With the copy loading only on a valid record, a core reset in mid-traffic leaves the last row of an open connection in it, and the clear writes that row into all 128 rows of every SRAM; records for other connections then read open and are accepted. A report operation is not a record either, so it would take ``next_seq`` from a stale R1 register.
     - serious
     - No register clock gating is added for the steady window, where every stage is busy in every cycle. A gate group that a run with idle cycles justifies must load on every kind of operation in its stage and on the row clear.
     - ``resets`` (both seeds) of the locked bench; the power bench's case d (every row of every SRAM written to zero once, a held record dropped, a later ``open`` working)
   * - 66
     - Bits 70 and 200 of a connection are set out of order, then it is closed and reopened at base 5000. With word enables only for a set bit and a head advance, no word is written on the open, segment 5064 reads as set and is dropped as a duplicate, and a segment that never arrived is later reported delivered.
     - moderate
     - Word k is written for the set bit's word, each word the head passes, ``open`` and the row clear, from the registered bit index and per-word flags of the first-zero unit. The case of a read meeting a write of its own row is dropped, because with the read skip the only write in a cycle is from the operation three ahead.
     - the power bench's case c (reopen clears every word; segments 5064 and 5190 are new bits) and case d; ``reopen`` of the locked bench
   * - 67
     - At four records per cycle every bank holds an operation in each of the 4,000 cycles of the steady window, so register gates never close, and the locked workload's aligned traffic gives each bank four rows, so a record meets its row among the three ahead in 58% of cycles. The read skip then saves about 8.7 mW a bank on the workload and nothing on traffic spread over 128 rows; the saving that the product keeps is the word enables' and the path writes'.
     - serious
     - Register gating is dropped for the steady window. The read skip's share is reported apart, from the power bench's run spread over 128 rows, and the power goal must hold without it.
     - the power bench's cases h1 (128 rows, no read skipped) and h3 (four rows as the workload, 57.4% skipped); runs/low_power.rst, section Saving by change
   * - 68
     - The bank at sustained load draws about 48 mW and the top about 208 mW, so the 1.3 grids would read about 0.53% and 1.78%, over both limits, and a 1.4 that meets its power goal still about 1.54% at the top.
     - moderate
     - The top's M8 and M9 straps are sized again for the sustained-load current with no read skipped, over the 1.3 bumps, with the drop run at floorplan at both levels before placement. The bump map is kept. The baseline's drops on 1.3 and 3.0 are recorded, and each miss is an open item of its release.
     - ``make ir-floorplan-bank-low-power`` (0.23%) and ``make ir-floorplan-top-low-power`` (1.12% and 1.09%, against 1.79% on the 1.2 grid); the drop at sign-off of both 1.4 levels; the 1.3 and 3.0 baselines (runs/low_power.rst)
   * - 69
     - The 2 mW charged to each SRAM on top of its Liberty power is the project's margin, not the requirements' basis. It is 14 of about 48 mW in a bank, and 67 mW of the top is fixed, so 20% of the total is about 27% of what the design controls, and the top's goal mostly judges the banks again. A baseline top built on the bank's whole-run sign-off would take 27.82 mW for each bank.
     - moderate
     - The goals are on the controlled power (``power_mw`` less 14 mW in a bank and 67 mW at the top) at 80% of the baseline's, and the baseline top is run on a steady-window bank run.
     - ``rob_top_duplicate_ack_sustained``, whose run counts each bank with the 51.05 mW of ``rob_bank_duplicate_ack_sustained``; the goals of runs/low_power.rst
