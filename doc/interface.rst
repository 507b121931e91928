Reorder buffer interface
========================

The reorder buffer tracks in-order delivery for 512 connections of a multipath transport. Records arrive on four ingress lanes, are steered by connection to four banks, and each bank keeps a window bitmap, a context row and four path states for each of its 128 connections. Delivered segments are reported as completions, and path progress as acknowledgments, on two output ports. Software opens, closes and inspects connections through a command mailbox in the APB register block.

This document gives what is seen at the ports of ``rob_top`` and of the bank partition ``rob_bank``, fully enough to verify from. Sizes, floorplan and clocking are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``core_clk``
     - PLL ``CLKOUT``; ``ref_clk`` through the PLL bypass in test mode
     - 1.25 ns (800 MHz) in function, 10 ns in scan shift
     - ingress, banks, queues, outputs, mailbox core side
   * - ``apb_clk``
     - port ``apb_pclk``
     - 10 ns
     - APB registers and the mailbox APB side
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - PLL reference and the PLL control registers

``core_clk`` and ``apb_clk`` are asynchronous. ``apb_pclk`` may stop while no APB access or mailbox command is in progress, and the core domain runs on. The PLL multiplies ``ref_clk`` by the value of ``PLL_CONFIG.multiplier`` (reset value 8). Every port of the ingress and output interfaces is synchronous to ``core_clk``. Because no copy of ``core_clk`` leaves the block on a data port, ``core_clk_out`` carries it to the neighbours (see below).

Ports of ``rob_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``ing_valid``
     - in
     - 4
     - west
     - lane n holds a record
   * - ``ing_ready``
     - out
     - 4
     - west
     - lane n takes the record in this cycle
   * - ``ing_data``
     - in
     - 512
     - west
     - lane n in bits 128n+127 to 128n
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - east
     - completion handshake
   * - ``cpl_data``
     - out
     - 64
     - east
     - completion word
   * - ``ack_valid``, ``ack_ready``
     - out, in
     - 1, 1
     - east
     - acknowledgment handshake
   * - ``ack_data``
     - out
     - 64
     - east
     - acknowledgment word
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1, 1
     - north
     - APB clock and asynchronous reset (low)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - north
     - APB3 address (byte) and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - north
     - APB3 read data, ready and error
   * - ``ref_clk``
     - in
     - 1
     - south
     - 100 MHz PLL reference
   * - ``core_clk_out``
     - out
     - 1
     - south
     - ``core_clk`` for the neighbours' interface registers
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core reset, asynchronous, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - test controls, static in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 75, 75
     - south
     - scan chains (64 of the banks, 10 of the top's core domain, 1 of its APB domain)

Every valid/ready interface transfers a word on each rising edge of ``core_clk`` at which both valid and ready are high. A sender must hold valid and its word until the transfer. A receiver may lower ready at any time.

Ingress record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``segment``
     - connection segment sequence
   * - 63:32
     - ``path_seq``
     - path sequence
   * - 72:64
     - ``connection``
     - connection number; bits 1:0 select the bank, bits 8:2 the row in that bank
   * - 74:73
     - ``path``
     - path within the connection
   * - 127:75
     - reserved
     - ignored by the reorder buffer; the receive pipelines may use them

All records of one path arrive on one lane, in path-sequence order. Sequence arithmetic is modulo 2^32. Records carry no generation, so the receive pipelines must send records for a connection only between its open and its close. A path whose sequence is lost expects it until it arrives or until ``set_path`` moves it on, because later sequences count as gaps. Records of one lane reach their bank in the order in which they are taken. Records of one connection on different lanes reach the bank in a free order, also when they are taken in different cycles, because a record can wait behind its lane's head while a later record on another lane goes ahead.

Completion word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``base``
     - every segment below ``base`` has been delivered
   * - 40:32
     - ``connection``
     - connection number
   * - 42:41
     - ``generation``
     - the connection's generation when the event was made
   * - 63:43
     - zero
     -

Acknowledgment word
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``next_seq``
     - next expected path sequence; every earlier one has arrived
   * - 40:32
     - ``connection``
     - connection number
   * - 42:41
     - ``path``
     - path
   * - 44:43
     - ``generation``
     - the connection's generation when the event was made
   * - 63:45
     - zero
     -

Window and path state
---------------------

Each connection has a context (``open``, ``base``, ``path_mask``, ``generation``), a window of W = 256 bits, and a next expected sequence ``next_seq[p]`` for each of its four paths. Segment ``s`` is held in window bit ``s mod 256``. The delivered head is ``base mod 256``. Bits from the head up to the first zero are contiguous arrivals.

A record for connection c, path p, segment s and path sequence q is handled in bank order as follows.

1. If c is closed, or bit p of ``path_mask`` is zero, the record is dropped and counted in ``dropped``. Nothing else changes.
2. If ``s - base`` (modulo 2^32) is 2^31 or more, the segment is below the window: it is counted in ``duplicates`` and the window is unchanged. If it is from 256 to 2^31 - 1, the segment is above the window: it is counted in ``out_of_window``, and neither the window nor the path state changes.
3. Otherwise bit ``s mod 256`` is set (a bit that was already set is counted in ``duplicates``). Then the run of set bits starting at the head is found, wrapping at bit 255, and its length n (0 to 256) is taken. Those n bits are cleared, and ``base`` becomes ``base + n``. If n is not zero, a completion (c, new ``base``, ``generation``) is made.
4. Path state is updated for every record that reaches this step, including one below the window. If q equals ``next_seq[p]``, ``next_seq[p]`` becomes q + 1 and an acknowledgment (c, p, q + 1, ``generation``) is made. If ``q - next_seq[p]`` (modulo 2^32) is below 2^31 and not zero, q is a gap: it is counted in ``path_gaps`` and nothing changes. Otherwise q is a path duplicate and is counted in ``path_duplicates``. From revision 0x03, a path duplicate also sets the pending bit of its acknowledgment key (c, p). ``next_seq[p]`` does not change.

A record below the window updates its path, because the same segment may have been delivered earlier by another path; leaving the path unchanged would stall its acknowledgments for good.

From metal revision 0x03, which ``ID`` gives in its low byte (see APB registers), path duplicates are acknowledged again. When the network loses the word that carried a path's last advance, a sender whose window is full retransmits its oldest unacknowledged sequence, and each retransmission is a path duplicate. Revisions 0x02 and earlier only count a path duplicate, so a path in that state makes no word again and stalls, and ``read_path`` shows its state but makes no word either. From revision 0x03 the pending bit set by the duplicate brings a report operation, which makes the word (c, p, ``next_seq[p]``, ``generation``) from the state it reads (see Events and merging). This holds for a record below the window too, because it reaches step 4. A dropped record and a record above the window reach no path step and set no bit, and a gap sets none either.

Because ``open`` clears every ``next_seq`` to 0, the records of a path must follow the ``set_path`` of that path, unless the path starts at 0. A record taken between the ``open`` and the ``set_path`` of its path is judged against ``next_seq[p]`` = 0, with the outcome below. A sender must not rely on it.

.. list-table::
   :header-rows: 1

   * - path sequence q
     - outcome
   * - 0
     - the path advances to 1 and the acknowledgment (c, p, 1, ``generation``) is made
   * - 1 to 2^31 - 1
     - a gap, counted in ``path_gaps``, with no word
   * - 2^31 to 2^32 - 1
     - a path duplicate, counted in ``path_duplicates``. From revision 0x03 it makes the word (c, p, 0, ``generation``), and earlier revisions make none

Every record sees the result of every record before it in bank order, including the one taken in the previous cycle. The bank forwards its own writes for this, so a connection can retire one record per cycle (Pipeline processing: concepts and practice, section "Data hazards and forwarding").

Events and merging
------------------

Each bank holds its events in a completion merge buffer of 12 entries keyed by connection and an acknowledgment merge buffer of 24 entries keyed by connection and path. An event whose key already has an entry replaces that entry's word and keeps its place. An event with no entry takes a free entry, as the newest. Entries leave oldest first. A key has at most one entry, so the words of one key leave in the order in which they were made. A word replaced in the cycle in which its entry leaves goes out with the newer state, and an entry that leaves in a cycle does not count as free in that cycle.

When an event finds neither an entry of its key nor a free entry, it is not lost: the bank sets a pending bit for the key (one bit for the completion of each connection, one for the acknowledgment of each path). From revision 0x03 a path duplicate sets the pending bit of its acknowledgment key in the same way, although it makes no event and takes no entry. While any pending bit is set, the bank inserts report operations into its pipeline, in every cycle in which it takes no record and at least once in every 16 cycles, lowering ``req_ready`` for that cycle if needed. A report operation picks a connection with a pending bit, reads its state like a record and makes a completion (if its completion is pending) and one acknowledgment from the current state, for the lowest pending path that it reads. A report that reads two or more pending paths holds its connection for the next report while a path above the one it answered is still pending. That next report reads only the paths above the one answered, so it answers the next pending path above it, or none if an event cleared those bits after the report was chosen. When no connection is held, the round-robin search over connections starts at the row after the last report. Reports therefore take the pending acknowledgment keys in round-robin order, by connection and then by path. At most one report operation is in flight, and one enters no more than 15 cycles after the previous one while a bit is set. A bank that is offered a record in every cycle gives one cycle in 15 to report operations while a bit is set, and retires 14 records in 15 cycles. While a report operation is in R0, R1 or X, a record's event may not take the last free entry of a buffer. Any event that takes or replaces an entry clears the pending bit of its key. That includes a bit set by a path duplicate, because the event's word carries a state no older than the duplicate's. A report for a closed connection makes no word. Because a report decides what to make from pending bits read a few cycles earlier, it may repeat a word that is already queued, with the current state.

So every completion and acknowledgment that the consumer receives carries the state of its connection at some moment, the words of one key arrive in the order of that state, and the last state of every key is always reported. Intermediate states may be merged away. A consumer must treat ``base`` and ``next_seq`` as cumulative. The word that answers a path duplicate is made in the same way, so it repeats the last state of its key or a newer one, never an older one.

Queues and output ports
~~~~~~~~~~~~~~~~~~~~~~~

Completion words of banks 0 and 1 share one queue and those of banks 2 and 3 another; the acknowledgment words are queued the same way. Each queue holds 128 words in an SRAM, takes at most one word per cycle from its two banks in round-robin order, and lets a word bypass the SRAM when it is empty. Each output port takes words from its two queues in round-robin order. The top adds the bank number to the connection.

Words of one key leave in the order in which they were made. Words of different keys may leave in any order.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A bank retires one record per cycle. When the four lanes hold records for four different banks, the design takes four records per cycle. A lane whose head record maps to a bank that another lane also wants in that cycle is held. One connection alone retires one record per cycle. A record that meets no other traffic produces its completion on ``cpl_data`` at most 15 cycles after it is taken on ``ing_data``.

From revision 0x03, with ``ack_ready`` held high, the word that answers a path duplicate leaves ``ack_data`` at most 16m + w + 24 cycles after the record is taken on ``ing_data``. Here m is the number of pending bits (completion and acknowledgment) of the record's bank that are set at any time from the take until the word leaves, the duplicate's own included, and w is the number of other acknowledgment words, of any bank, that leave ``ack_data`` in that time. The round robin may serve a row whose bit was set after the duplicate's first, so m counts those bits too. Because reports take the keys in round-robin order by connection and then by path, each report ahead of the one that answers the duplicate takes the key of a different one of the m bits, even where a stream of duplicates sets a bit again after each report, and one enters at least once in every 16 cycles while a bit is set.

Commands and the mailbox
------------------------

Commands travel through the bank pipeline in the same order as records, so a command sees every record taken before it and none taken after it.

.. list-table::
   :header-rows: 1

   * - op
     - command
     - arguments
     - action
     - result
   * - 1
     - ``open``
     - connection, ``arg0`` = base, ``arg1[3:0]`` = path mask
     - if closed: set ``open``, ``base``, ``path_mask``, advance ``generation`` by one, clear the window and every ``next_seq``
     - 0; 1 if the connection was already open (nothing changes)
   * - 2
     - ``set_path``
     - connection, path, ``arg0`` = next expected sequence
     - set ``next_seq`` of that path, also on a closed connection; no event is made
     - 0
   * - 3
     - ``close``
     - connection
     - clear ``open``; drop the connection's merge buffer entries and pending bits; finish only after every earlier word of the connection has left the output ports
     - 0; 1 if it was already closed (the purge and the wait still happen)
   * - 4
     - ``read_context``
     - connection
     - none
     - bits 31:0 ``base``, 35:32 ``path_mask``, 37:36 ``generation``, 38 ``open``
   * - 5
     - ``read_path``
     - connection, path
     - none
     - ``next_seq`` of that path
   * - 6
     - ``read_window``
     - connection, ``arg0[1:0]`` = word
     - none
     - window bits 64k+63 to 64k for word k
   * - 7
     - ``read_counter``
     - connection (bits 1:0 select the bank), ``arg0[2:0]`` = counter
     - none
     - the counter in bits 47:0, bits 63:48 zero

A close finishes only when the completion and acknowledgment words of that connection made before it have left ``cpl_data`` and ``ack_data``. Until then the mailbox stays busy, so the connection cannot be reopened while a word of its previous generation is still inside the block. The 2-bit generation therefore never wraps onto a word that is still queued. A close can wait as long as an output is stalled. A close discards state that was pending and not yet reported, so software that needs a connection's final state reads its context before closing it.

Records for a connection that is closed in bank order are dropped. Records taken before an open see the connection closed, and records after it see the new state.

Counters
~~~~~~~~

Each bank keeps eight 48-bit counters that wrap and are cleared by the core reset. A ``read_counter`` returns the count of every request before it, not counting itself, and ``deferred`` counts report events too. A read has no side effect.

At one event per cycle a counter wraps after about four days, and ``deferred``, which can step by two, after about two. ``deferred`` steps by 0, 1 or 2 a cycle, one cycle after its events, and a read returns its register plus the events still on their way. Both the step and the read are full 48-bit sums, so a step of 2 from 0xFFFF_FFFE and a read of 0xFFFF_FFFF with one event on its way both carry into bit 32.

Release 1.0 kept 32-bit counters, returned bits 63:32 as zero and read ``ID`` as 0x524F4201. The low 32 bits of every result are the same in both releases, so software that reads only ``MBX_RESULT_LO`` sees no change, and ``ID`` tells it whether the upper bits are counted.

.. list-table::
   :header-rows: 1

   * - index
     - counter
     - counts
   * - 0
     - ``records``
     - records taken by the bank, dropped ones included
   * - 1
     - ``duplicates``
     - segments below the window or already set
   * - 2
     - ``out_of_window``
     - segments above the window
   * - 3
     - ``dropped``
     - records for a closed connection or a path outside the mask
   * - 4
     - ``path_gaps``
     - path sequences above the next expected one
   * - 5
     - ``path_duplicates``
     - path sequences below the next expected one, records below the window included, in every revision
   * - 6
     - ``deferred``
     - events that found no room and set a pending bit, report events included. A path duplicate makes no event and is not counted
   * - 7
     - ``commands``
     - commands executed

APB registers
-------------

APB3 at 100 MHz, with no wait states once the APB domain is out of reset. Addresses are byte addresses of 32-bit registers, and an address whose bits 1:0 are not zero is unlisted. Bits that a register's fields do not name read 0 and are ignored on write (a write of 0x105 to ``PLL_CONFIG`` sets the multiplier to 5). A read of an unlisted address returns 0 with ``pslverr``. A write to an unlisted address or a read-only register is ignored with ``pslverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4204 (release 1.4), 0x524F4203 (release 1.3)
     - 31:8 function, 7:0 revision
   * - 0x004
     - ``STATUS``
     - RO
     - 0x4
     - 0 ``pll_lock``, 1 ``core_ready``, 2 ``busy``, 3 ``aborted``
   * - 0x008
     - ``PLL_CONTROL``
     - RW
     - 0
     - 0 ``pll_reset``
   * - 0x00C
     - ``PLL_CONFIG``
     - RW
     - 0x8
     - 7:0 ``multiplier``, 4 to 8
   * - 0x010
     - ``MBX_COMMAND``
     - RW
     - 0
     - 2:0 op, 12:4 connection, 17:16 path
   * - 0x014
     - ``MBX_ARG0``
     - RW
     - 0
     - first argument
   * - 0x018
     - ``MBX_ARG1``
     - RW
     - 0
     - second argument
   * - 0x01C
     - ``MBX_RESULT_LO``
     - RO
     - 0
     - result bits 31:0
   * - 0x020
     - ``MBX_RESULT_HI``
     - RO
     - 0
     - result bits 63:32

``ID`` names the function in its upper three bytes (0x524F42), and its low byte counts the metal revisions of the block upward from 0x02. Release 1.0 reads 0x524F4201 and has 32-bit counters. Releases 1.1, 2.0, 2.1 and 1.2 read 0x524F4202, release 1.3 reads 0x524F4203, and release 1.4, a new layout with 1.3's function, reads 0x524F4204. Every revision from 0x02 up has 48-bit counters, and every revision from 0x03 up acknowledges path duplicates (see Window and path state). A driver therefore tests for a feature by comparing the low byte against 0x02 or more, or 0x03 or more, not for equality.

``pll_lock`` and ``core_ready`` are synchronized into ``apb_clk``. ``core_ready`` is high when the core domain is out of reset and every bank has finished clearing its rows.

A write to ``MBX_COMMAND`` with a nonzero op starts a command and sets ``busy``. ``busy`` stays set until the result is in ``MBX_RESULT_LO`` and ``MBX_RESULT_HI`` and the core's acknowledge has returned low, so that a stale acknowledge can never answer the next command. After a reset of either domain, ``busy`` falls only once the core side is out of reset and idle with its acknowledge low. A write to any mailbox register while ``busy`` is set, or with op 0, is ignored with ``pslverr``. A command that a core reset meets before ``busy`` falls never runs twice. It ends either with its result and ``aborted`` clear, or with both result registers at 0 and ``aborted`` set. ``aborted`` is cleared by the next command write.

``PLL_CONTROL`` and ``PLL_CONFIG`` are reset by ``core_rst_n`` alone, synchronized into ``apb_clk``, and not by ``apb_presetn`` or by loss of lock. ``PLL_CONFIG`` takes a write only while ``pll_reset`` is set (see PLL control pins). Setting ``pll_reset`` holds the PLL in reset, so lock falls and the core domain is reset. The registers keep their values, and clearing ``pll_reset`` restarts the PLL with the new multiplier. A write to these registers that completes at any ``apb_clk`` edge from the second after ``core_rst_n`` falls to the third after it rises is ignored with ``pslverr``. One that completes at the first edge after the fall may be taken, and is then cleared one edge later. Each edge may be one later where ``core_rst_n`` changes within a setup time of an edge.

PLL control pins
----------------

The PLL's ``BYPASS``, ``RESET`` and ``CFG`` pins are each driven by a register on ``ref_clk``, so each pin is timed against ``REFCLK`` in function and in test. ``test_mode`` and ``pll_reset`` reach these registers through two-flop synchronizers on ``ref_clk``. ``RESET`` is high while the synchronized ``pll_reset`` or the synchronized ``test_mode`` is high, and after test mode until the next ``core_rst_n``. ``CFG`` is loaded only while ``RESET`` is already high, with ``PLL_CONFIG.multiplier`` in function and with 8 in test mode, so the configuration never changes while the PLL runs.

``core_rst_n`` alone resets these registers. It sets ``RESET`` and ``CFG`` 8 and clears ``BYPASS`` at once, even with ``ref_clk`` stopped, so the PLL is held in reset and relocks after every ``core_rst_n``. The registers leave reset on the second ``ref_clk`` edge after ``core_rst_n`` rises, and ``RESET`` then follows ``pll_reset``. Neither a loss of lock nor ``apb_presetn`` changes them. They are not on the scan chains, so shift never toggles a PLL control pin.

.. list-table::
   :header-rows: 1

   * - change
     - pin
     - ``ref_clk`` edges until the pin follows
   * - ``core_rst_n`` falls
     - ``RESET`` high, ``CFG`` 8, ``BYPASS`` low
     - 0 (asynchronous)
   * - ``core_rst_n`` rises
     - ``RESET`` as ``pll_reset``
     - 3
   * - ``pll_reset`` written 1 or 0
     - ``RESET``
     - 3, counted from the first edge after the APB write completes
   * - ``PLL_CONFIG`` written
     - ``CFG``
     - 1 after ``RESET`` is high
   * - ``test_mode`` rises
     - ``BYPASS`` high, then ``RESET`` high, then ``CFG`` 8
     - 2, 3, 4
   * - ``test_mode`` falls
     - ``BYPASS`` low, then ``CFG`` from ``PLL_CONFIG``, while ``RESET`` stays high until ``core_rst_n``
     - 2, 3

Each count holds where the input changes at least a setup time before an edge, and may be one more otherwise.

To change the multiplier, software sets ``pll_reset``, waits until ``STATUS.pll_lock`` reads 0, writes ``PLL_CONFIG`` and clears ``pll_reset``. A ``PLL_CONFIG`` write while ``pll_reset`` is clear, or of a multiplier outside 4 to 8, is ignored with ``pslverr``, so the multiplier stays stable from the clear until the next set, and ``core_clk`` runs between 400 and 800 MHz from a 100 MHz reference. The upper bound is the signed-off clock. The lower one keeps ``core_clk`` at least four times as fast as ``apb_clk``, because the core copies a mailbox command two ``core_clk`` cycles after the synchronized request, and an APB reset must not clear the command first. Waiting for the lock to fall holds the PLL in reset for at least the synchronizer latency of ``pll_lock`` into ``apb_clk``. The PLL's ``LOCK`` is taken to rise once and stay high while the PLL is locked.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what the other domain sees
   * - ``core_rst_n`` low
     - 40 ns (four ``apb_clk`` cycles) with ``apb_clk`` and ``ref_clk`` running
     - every core register: all connections closed, merge buffers, queues and counters empty, ``PLL_CONTROL`` and ``PLL_CONFIG`` to their reset values, a mailbox command cut off, and the PLL, which is held in reset and relocks (see PLL control pins)
     - APB keeps answering; ``core_ready`` low, ``busy`` set until the core is idle, then ``aborted`` set if a command was cut off (see APB registers)
   * - ``apb_presetn`` low
     - 40 ns (four ``apb_clk`` cycles)
     - APB registers but ``PLL_CONTROL`` and ``PLL_CONFIG``; a mailbox command's result is discarded
     - nothing: records, connections, outputs and the PLL run on
   * - PLL lock low (``pll_reset`` or loss of lock)
     - as long as lock is low
     - as ``core_rst_n``, but ``PLL_CONTROL`` and ``PLL_CONFIG`` keep their values
     - as for ``core_rst_n``

Both resets are asserted asynchronously and released synchronously in their own domains, two cycles after the input rises. No port takes a transfer while the logic behind it is in reset:

- ``ing_ready``, ``cpl_valid`` and ``ack_valid`` fall as soon as the core reset is asserted, even with ``core_clk`` stopped, and stay low until the core is out of reset. ``ing_ready`` then stays low for about 130 cycles while every bank writes its 128 rows to zero (closed), so a read of a connection that was never opened returns 0.
- ``apb_pready`` is low while the APB domain is in reset and for two ``apb_clk`` cycles after ``apb_presetn`` rises. An access started in the first cycle after the reset ends completes once ``apb_pready`` rises. An access cut off by the assertion of ``apb_presetn`` never completes, and its write is not taken: a write is taken only at an edge at which ``apb_pready`` is high. The access is cut off for certain where ``apb_presetn`` falls with the timing of the other APB inputs ahead of its completing edge. A mailbox command whose ``MBX_COMMAND`` write is cut off never starts. A command whose write completed runs even if ``apb_presetn`` falls in the next cycle, because its request leaves for the core at the next edge, one edge before the APB reset clears the mailbox registers.

After an APB reset alone, the mailbox reads ``busy`` until the core side reports idle, so a command cut off in any cycle of its transfer runs at most once, and neither returns a stale result nor takes the acknowledgment of the next command.

The core domain also enters reset while the PLL is unlocked. The PLL runs ``CLKOUT`` through its lock time of 32 reference cycles before ``LOCK`` rises, so the synchronous resets of the core domain act for at least 32 reference cycles after the PLL starts, which is 128 core cycles at multiplier 4. Because ``core_clk`` may not run then, the port outputs above and the core-to-APB handshake and status are forced inactive by the asynchronously asserted reset itself.

Test mode
---------

With ``test_mode`` high, the PLL is bypassed so that ``core_clk`` is ``ref_clk``, the PLL's reset and configuration pins are held at fixed values, every clock gate is enabled, and the reset synchronizers of ``core_clk`` and ``apb_clk`` pass ``core_rst_n`` and ``apb_presetn`` straight through. The bypass follows ``test_mode`` through the PLL control registers (see PLL control pins). ``core_rst_n`` must stay high while ``test_mode`` is high, in shift and in capture, and ``ref_clk`` must run for at least eight cycles after ``test_mode`` rises before the first shift. Any glitch at the PLL's switch to the bypass only disturbs registers that the first shift then loads. Test mode is left through a core reset: ``core_rst_n`` falls, then ``test_mode``, then ``core_rst_n`` rises, which returns ``PLL_CONTROL`` and ``PLL_CONFIG`` from shifted data to their reset values. Until then the PLL stays in reset. ``scan_en`` selects shift. Every flop but the 16 PLL control registers on ``ref_clk`` is on a chain of at most 400 flops that holds one clock domain. Chains are stitched by location in the layout; ``scan_out`` is low in the RTL. ``test_mode`` and ``scan_en`` must be low in function.

Clock output
------------

``core_clk_out`` is taken from the root of the ``core_clk`` tree at the PLL. The neighbours' interface registers must be clocked from it, through a chip-level tree that adds the difference between this block's insertion delay to its port registers and the delay to ``core_clk_out``, within 30 ps. The integration notes give both delays from the final layout. The port budgets then hold as stated, counted from the mean clock arrival at this block's port registers.

Bank partition ports
--------------------

``rob_bank`` registers every input and output next to its pin, except ``core_clk``, ``test_mode``, ``scan_en`` and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - bank clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset control
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``req_data``
     - in
     - 76
     - request word
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``cpl_data``
     - out
     - 41
     - bits 31:0 ``base``, 33:32 ``generation``, 40:34 row
   * - ``ack_valid``, ``ack_ready``
     - out, in
     - 1, 1
     - acknowledgment handshake
   * - ``ack_data``
     - out
     - 43
     - bits 31:0 ``next_seq``, 33:32 ``generation``, 35:34 path, 42:36 row
   * - ``rsp_valid``
     - out
     - 1
     - one-cycle pulse with a command's result
   * - ``rsp_data``
     - out
     - 64
     - command result
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

Across the partition boundary both valid and ready are register outputs on their own side, and a word moves on each edge at which both are high. A receiver computes its ready one cycle ahead, so that it can take every word that may still arrive. A sender uses the ready pin only to advance its output stage (the output register and the pop of the buffer behind it), and that path is budgeted like any other input.

The request word carries records and commands:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``segment`` of a record, or ``arg0`` of a command
   * - 63:32
     - ``path_seq`` of a record, or ``arg1`` of a command
   * - 65:64
     - path
   * - 72:66
     - row (connection bits 8:2)
   * - 75:73
     - op: 0 for a record, else the command's op

``req_ready`` is registered. The bank holds it low during its row clear after reset and for report operations. A bank holds at most one command at a time, because the mailbox issues one at a time, and returns its result on ``rsp_valid`` and ``rsp_data``. The result of a close is returned only once each bank output register has passed on the word that it held when the close took effect, so no word of the closed connection is left in the bank.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records of one connection on two lanes, in one cycle or in different cycles
     - both are handled, in a free order at the bank
   * - a command and a record for one bank in one cycle
     - the command goes first
   * - a command and records for one connection in flight
     - the command sees the records taken before it, and records after it see its effect
   * - close with records of that connection in flight
     - records before the close in bank order are handled, records after it are dropped and counted
   * - a read and a write of one SRAM row in one cycle
     - the read is not used; the bank forwards the newer row from its own registers
   * - two events for one key before the first leaves
     - the newer replaces the older in its entry
   * - an event with every merge buffer entry taken
     - a pending bit is set and the event is reported later from the current state
   * - a path duplicate in the cycle after an advance of its path
     - the bank forwards the advance, so the record is judged against the advanced ``next_seq[p]``, and from revision 0x03 its word carries that state
   * - a path duplicate while a report operation for the same row is in flight (from revision 0x03)
     - the duplicate's pending bit stays set and a later report operation answers it, so a word may repeat
   * - words of two banks for one queue in one cycle
     - round-robin
   * - words of two queues for one output port in one cycle
     - round-robin
   * - a mailbox write while ``busy``
     - ignored with ``pslverr``

Release 3.0: the deep window
----------------------------

Release 3.0 is a second product for networks whose paths differ more in delay. Its window depth W is 512 segments, and everything else in this document holds as written, with the changes below. The throughput and latency of the section above are the same.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.x
     - release 3.0
   * - window bit of segment ``s``
     - ``s mod 256``
     - ``s mod 512``
   * - delivered head
     - ``base mod 256``
     - ``base mod 512``
   * - above the window, ``s - base`` (modulo 2^32)
     - 256 to 2^31 - 1
     - 512 to 2^31 - 1
   * - run of set bits from the head
     - 0 to 256, wrapping at bit 255
     - 0 to 512, wrapping at bit 511
   * - ``read_window`` word k
     - ``arg0[1:0]``, k = 0 to 3
     - ``arg0[2:0]``, k = 0 to 7
   * - ``ID``
     - 0x524F42, revisions 0x01 to 0x04
     - 0x524F44, revision from 0x01 (0x524F4401)
   * - ``WINDOW`` at 0x024
     - unlisted: 0 with ``pslverr``
     - read-only, reads 512
   * - ``scan_in``, ``scan_out`` of ``rob_top``
     - 75 (64 of the banks)
     - 91 (80 of the banks, bank n on 20n+19 to 20n, the top's core chains on 89 to 80, its APB chain on 90)
   * - ``scan_in``, ``scan_out`` of ``rob_bank``
     - 16
     - 20

The upper three bytes of ``ID`` name the function, so 0x524F44 is the deep-window function, and its low byte counts that function's metal revisions upward from 0x01. Every revision of the deep-window function has 48-bit counters and acknowledges path duplicates as revision 0x03 of 0x524F42 does. The rules for the low byte in the section on APB registers apply only within the function 0x524F42.

``WINDOW`` reads W. A write to it is ignored with ``pslverr``. Every other address that the section on APB registers leaves unlisted stays unlisted.

A driver reads ``ID`` first. With 0x524F42 in the upper bytes, W is 256 and the driver must not read ``WINDOW``, because those releases answer 0x024 as an unlisted address, with ``pslverr``. With 0x524F44, it may read W from ``WINDOW``. Any other function is unknown to the driver.
