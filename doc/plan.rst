Reorder buffer implementation plan
==================================

The reorder buffer tracks in-order delivery for the 512 connections of an 800G multipath transport. It is built in ASAP7 at 800 MHz as four instances of one bank partition, ``rob_bank``, under a top level, ``rob_top``. Each bank keeps the window, context and path state of 128 connections in seven 128 x 64 two-port SRAMs and retires one record per cycle. The top steers records from four ingress lanes to the banks, queues completions and acknowledgments in four more SRAMs, merges them onto two output ports, and holds the APB registers, the reset control and the PLL. What is seen at the ports is specified in the interface document (doc/interface.rst).

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - planned cells
   * - ``rob_bank``
     - ``u_bank0`` to ``u_bank3``
     - seven SRAMs (four window, one context, two path), R0 to W pipeline, first-zero unit, merge buffers and pending bits, command execution, counters
     - 22,000
   * - ``rob_top``
     - one
     - lane skid buffers, crossbar, four queue SRAMs, output merge, APB registers and mailbox, reset control, PLL ``u_pll`` (cell ``rob_pll``)
     - 14,000

The design was planned at about 102,000 cells and 33 macros, and holds 87,657 cells and 33 macros as signed off. The window depth W is 256. The specification allows 128 to 512, and the first synthesis decides it against the planned bank size (see the run records).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - PLL ``CLKOUT``
     - 1.25 ns
     - 10 ns, ``ref_clk`` through the PLL bypass
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - 10 ns
   * - ``apb_clk``
     - port ``apb_pclk``
     - 10 ns
     - 10 ns

Every clock has 40 ps of setup uncertainty, which includes the PLL's 20 ps period jitter, and 10 ps of hold uncertainty. ``core_clk`` and ``apb_clk`` are asynchronous, and every path between them is bounded by a maximum delay of one core period instead of being cut. Timing is signed off at SS 0.63 V 100 C and FF, with 5% on-chip variation and 10% on the SRAM and PLL, whose views are typical-only estimates.

The PLL is known only by its data sheet: a 30 x 30 um footprint with every pin on its north edge, a 5 um keep-out free of cells and foreign wires on every layer, a quiet supply pair (``VDD_PLL``, ``VSS_PLL``) from its own bump drawing 3 mW, a 100 MHz reference, an asynchronous lock output, a reference bypass for test, 20 ps period jitter and at most 15 fF on its output. The project writes its LEF, its Liberty for each corner and its behavioral model. ``BYPASS``, ``RESET`` and ``CFG`` are each driven by a register on ``ref_clk``, and the PLL's view gives each of them setup and hold against ``REFCLK``, so every control pin is timed in function and in shift. ``BYPASS`` follows ``test_mode`` through a two-flop synchronizer. ``RESET`` and ``CFG`` take the APB control values in function and fixed values under ``test_mode``. These 16 registers stay off the scan chains, so shift never toggles a PLL control pin, and only ``core_rst_n`` resets them, through a reset synchronizer on ``ref_clk``. Because they are not scanned, they use the kit's flop with asynchronous set and clear, which holds the PLL in reset from the moment ``core_rst_n`` falls, also with the reference stopped.

One root buffer next to ``CLKOUT`` drives a trunk north along the spine to its middle, where it branches to the four bank clock pins and the top's registers. The SRAM clock pins hang on the register tree rather than on a separate macro tree, so the SRAMs are clocked with the flops that feed them. ``core_clk_out`` leaves from the root for the neighbours' interface registers.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - R0
     - the request is registered at the bank pin; its row drives the read address of all seven SRAMs
   * - R1
     - read data arrives 0.23 ns after the clock and is merged, newest first, with the two writes that the read could not see: the row two ahead (in the write register) and the row three ahead (whose write met the read on the same edge)
   * - X
     - the row is taken from the write register when the previous request had the same row, else from R1; the bit is set, the run of ones from the head is found and cleared, ``base`` advances and the path state is updated
   * - W
     - the write register feeds the forward selects; a copy of it placed by the SRAMs drives their write pins; events enter the merge buffers

The read-modify-write of a row is a flow dependence between consecutive records of one connection. It is resolved by forwarding rather than by an interlock, because one connection alone must still retire one record per cycle (Pipeline processing: concepts and practice, section "Data hazards and forwarding"; SIMP (Single Instruction stream/Multiple instruction Pipelining), section 4.1 "Dependences between instructions"). The R1 merge replaces older rows with newer ones and never ORs them, because delivered bits are cleared. Both path SRAMs are read and written for every request, so the four path states of a connection travel together and the forward select by row alone is correct. The row compares for the selects are made a stage early and registered, so each select is a single registered bit.

The X loop is the critical path: a 2:1 row select, the bit set gated by the window test (computed for both candidate bases and selected late), a parallel-prefix search for the first zero from the head with wrap, the clear and the base update. Its budget is derived as follows.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1250
   * - setup uncertainty
     - -40
   * - scan flop clock-to-output at SS
     - -106
   * - scan flop setup at SS
     - -41
   * - 5% derate on the remaining path
     - -50
   * - write register load and wire to the SRAM copy
     - -60
   * - left for logic and wire
     - about 950

The X logic, the R1 register and the W register are therefore placed as one compact block between the window SRAMs, which face each other in pairs so that the 256 window bits come from a span of about 67 um. SLVT cells may be used on this loop.

Events and merging
------------------

A completion is made when ``base`` advances and an acknowledgment when a path's next expected sequence advances. Each bank merges them by key in a completion buffer of 12 entries and an acknowledgment buffer of 24. The throughput workload (four connections and 16 path keys a bank) fits those keys, so it never defers an event. With more keys than entries, an event that finds no entry sets a pending bit for its key, and report operations read the connection's current state later. This keeps the bank retiring a record per cycle when the output ports, which carry one word per cycle each, are the bottleneck, and it loses no final state. The cost is one pipeline slot per report when the bank input is busy, at most one in 16 cycles.

Top
---

Each ingress lane has a two-entry skid buffer with registered ready at the spine. For each bank a round-robin arbiter takes one lane whose head record maps to that bank, and the mailbox is a fifth requester with priority. A lane whose head collides is held, so lanes with independently random banks reach about 2.6 records per cycle (a 4 x 4 crossbar with head-of-line blocking saturates near 0.655 per output), above the 1.49 records per cycle of 800G at 64-byte frames.

Completion queues of banks 0 and 1 and of banks 2 and 3, and the two acknowledgment queues, each fill one SRAM of 128 words. A queue takes one word per cycle from its two banks in round-robin order and bypasses its SRAM when empty. Each output alternates between its two queue heads.

The mailbox crosses to ``core_clk`` by a four-phase request and acknowledge through two-flop synchronizers. The core copies the command when it takes the request, holds the result stable while the acknowledge is up, and reports an idle flag to the APB side, so a reset of either domain can neither return a stale result nor swallow the next command.

Latency
-------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - lane skid buffer
     - 1
   * - crossbar request register
     - 1
   * - R0, R1, X, W
     - 4
   * - merge buffer
     - 1
   * - bank output register
     - 1
   * - queue bypass
     - 1
   * - output register
     - 1
   * - total
     - 10, against the limit of 15

Test
----

Every flop but the PLL control registers is on a scan chain of at most 400 flops that holds one clock domain. A bank has about 5,300 flops and gets 16 chains, which leaves room for about 1,100 more flops before freeze. The top has about 1,800 core flops on 10 chains and about 200 APB flops on one chain. ``scan_en``, ``test_mode`` and the scan ports are not registered at the bank pins. In test mode the PLL is bypassed, the clock gates are enabled and the reset synchronizers pass their inputs through. No chain ends on a synchronizer's first stage.

Power
-----

The kit's SRAM Liberty charges 1.345 pJ on each clock edge of each port, about 4.4 mW at 800 MHz with both ports busy, against the 2 mW that the requirements assume. The grids are sized for the Liberty's figure, which is what sign-off measures, and the SRAM wrapper gates each port's clock while the port is idle. The static IR-drop limit of 2% is shared as 0.5% inside a bank and 1.5% on the top grid, because the drops add. Banks use M1 to M6 for signals and supplies. The top uses M1 to M7 for signals and M8 and M9 for power, fed from bumps on M9. The core straps stop at the PLL keep-out, and the PLL rail has its own straps from its own bump. SLVT cells are at most 35% of each level.

Floorplan
---------

The top is 255.7 x 244.4 um (aspect ratio 1.05). The four banks, 90.8 x 104.2 um each, sit two on each side of a 50 um vertical spine: ``u_bank0`` north-west (R0), ``u_bank1`` south-west (MX), ``u_bank2`` north-east (MY) and ``u_bank3`` south-east (R180), so that every bank's port edge faces the spine. Channels between banks and to the die edge are 12 um. The crossbar sits in the middle of the spine, the queues and the output merge east of it with the outputs leaving through the east middle channel, the APB block at the north end and the PLL at the south end, offset east so that the lane from the south channel passes beside its keep-out.

The scan pins of all four banks sit on the south edge west of the PLL keep-out, because the 1.4 um gap east of it cannot carry them. Ingress pins sit on the west edge at the mouths of the north, middle and south channels (one, two and one lane). Each lane's 130 pins spread over about 30 um of the west edge, and a west edge channel carries them into the mouth, because two lanes in one 12 um mouth would take 59% of its M4 and M6 tracks.

Inside a bank (north-west orientation), the SRAMs stand upright with their pin edges facing the logic, because all their pins are on M4 along one long edge. Window SRAMs 0 and 1 and the context SRAM stand along the far edge. Window SRAMs 2 and 3 face them across the window datapath. The two path SRAMs stand back to back with window SRAMs 2 and 3 and face the port-side logic. The bank height follows three stacked SRAMs (378 rows, 102.06 um of core). The width comes from the synthesis at 56% utilization, cells and macros over the core: (3,103 + 1,966 um2) / 0.56 = 9,052 um2, so 88.67 um of core and a 90.8 x 104.2 um die. It was fixed at RTL freeze.

The bank pins on the spine edge are on M4 only. M4 tracks lie at 0.012 + 0.048k um and M6 tracks at 0.016 + 0.064k um, so no placement aligns both, and the mirrored banks are placed where y + H = 0.024 modulo 0.048 um.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - planned
   * - cells
     - bank 22,000; top 14,000; about 102,000 in all with 33 macros
   * - window W
     - 256 (128 to 512 allowed)
   * - scan flops
     - about 5,300 a bank (16 chains), 2,000 at the top (10 core chains and 1 APB chain)
   * - X loop
     - about 950 ps of logic and wire
   * - random-traffic rate
     - at least 1.5 records per cycle
   * - SRAM power
     - 4.4 mW each at 800 MHz by the kit's Liberty
   * - latency
     - at most 15 cycles, 10 planned

Release 1.1
-----------

Release 1.0 (commit 767acc2) is frozen, and release 1.1 widens every bank counter to 48 bits (see the interface document, Counters). A 32-bit counter that counts one record per cycle wraps every 5.4 s at 800 MHz, and software that polls less often loses whole wraps without knowing it. The result path already carries 64 bits from the bank to ``MBX_RESULT_HI``, so no port or pin changes. ``ID`` reads 0x524F4202.

The change is made as an ECO on the routed 1.0 databases. The 1.0 RTL, testbench and scripts stay as they are, so that make rebuilds the 1.0 layouts exactly, and the RTL and testbench changes are patches in eco/ that make applies to a copy of the sources. The copy is synthesized as a whole for sign-off's equivalence check. The reference model's counters follow the change, and the Murphi models, which hold no counters, do not change.

In the bank, the ECO adds 16 register bits to each counter with their carry logic, and the upper half of the counter read. This patch logic is written against the nets of the 1.0 layout and synthesized alone without clock gates. The carry into bit 32 comes from the low half's registers and the registered step (for ``deferred``, its late term, which is also its read term), not from the low half's next value, which arrives late in the cycle. The upper read is ORed into the next value of result bits 47:32, which 1.0 leaves zero for ``read_counter``. The patch cells go into free sites by the counters, which stand in the south middle of the bank, with no 1.0 cell moved, resized or removed. Fill and decap cells come out where the patch goes and are put back after it. The 128 new registers hang on the leaves of their counter's clock tree, behind clones of the same clock gate, spread so that no leaf takes many more registers than before. A leaf that clocks a register on a port path is left alone, and a register of a port path that the patch reads is tapped through a buffer, because the top budgets those paths tighter than the bank does. The registers join the scan chains in groups of eight, each ahead of the nearest flop of a chain that has taken fewer than four groups, so the longest chain holds 365 flops against the limit of 400. The nets that the ECO touches are routed again incrementally, and the 1.0 final stage then writes the bank's views from the ECO database.

At the top, the ECO changes the two ``ID`` bits that differ. A decode of address 0 on a read clears bit 0 and sets bit 1 of the read word's next value. The top keeps every other cell and wire, and its clock tree, and takes the bank's ECO views and GDS.

No run can count to 2^32, so the upper bits are covered by a proof of the counters unit against a 48-bit reference (next and read values, ``deferred`` included), and by a testbench that deposits values just below 2^32 and 2^48 into every counter of every bank and reads across each wrap, on the RTL and on the netlists. Each level has an ECO sign-off configuration with the locked limits and a ``[frozen]`` table whose start is the 1.0 database. The bank's run goes first, and the top's, flat timing and the project's own checks follow on the 1.1 layouts.

Release 2.0: the compact derivative
-----------------------------------

Release 2.0 is a second product for a lower die cost: the function of release 1.1 in smaller outlines. Its sources are those that ``make eco-source`` writes for 1.1, unchanged, and it is judged by the 1.1 testbench and reference model. Clocks, modes, ports, port budgets and the order of the pins along each edge are those of 1.1. The levels are ``rob_bank_compact`` and ``rob_top_compact``, whose modules keep the names ``rob_bank`` and ``rob_top``. Every target of this specification holds for it except the outlines and the starting utilization below: the bank die is at most 8,400 um2 and the top die at most 58,000 um2, 11% and 7% below 1.1.

The derivative is built by the whole flow from synthesis at each level, not as an ECO, so the upper halves of the counters get clock gates, clock-tree leaves and scan positions like every other register. The 1.0 stage scripts of both levels are shared, each reading a settings file of the derivative (flow/rob_bank/compact.tcl, flow/rob_top/compact.tcl) over its own and writing to build/compact. Releases 1.0 and 1.1 still rebuild with their DEFs and netlists byte for byte equal to their release builds. The compact bank adds one stage, an ECO on its routed database before the final stage (flow/rob_bank/eco.tcl).

Bank outline
~~~~~~~~~~~~

The first synthesis of the 1.1 sources gives 20,705 cells with 5,452 registers and 5,113.3 um2, of which the seven SRAMs take 1,966.3 um2 by their LEF, so the cells take 3,147.0 um2. The height stays at three stacked SRAMs (378 rows, 102.06 um of core), so the width carries the whole cut. The core is 1,450 sites wide (78.30 um) and the die 80.46 x 104.22 um (8,385.5 um2). This is the widest whole number of sites that keeps both levels' rules: 1,453 sites give 8,402 um2, over the goal, and at 1,451 or 1,452 sites the east banks' origin, which snaps to the 0.048 um M4 grid, either narrows the spine below 50 um or widens a channel past 12 um. Cells and SRAMs then start at (3,147.0 + 1,966.3) / 7,991.3 um2 = 64.0% of the core. This product's starting utilization is 64.5% within 1%, cells and macros over the core, in place of the 56% of releases 1.0 and 1.1, because a denser start is its purpose.

Bank floorplan
~~~~~~~~~~~~~~

The SRAMs stand as in 1.1: window SRAMs 0 and 1 and the context SRAM on the far edge, window SRAMs 2 and 3 across the 30 um window datapath, and the two path SRAMs back to back with them, facing the port-side logic. The cut is taken from the port-side column, which narrows from about 33 um to about 23 um. The window datapath keeps its width, because it holds the X loop and reads 256 bits from four SRAMs each cycle, and it met timing with margin in 1.1. At global route after placement, this floorplan had no overflow, 25.0% of the routing resources used and 214,000 um of wire, with +59 ps of setup slack. A window datapath of 25 um, which widens the port-side column to about 28 um, had no overflow either but 227,600 um of wire and +57 ps, so the 1.1 arrangement was kept (runs/bank_compact.rst). The spine-edge pins keep their layer, order and tracks, because the edge keeps its length.

The ECO stage on the routed bank extracts the wires, repairs slew with the case analysis of ``scan_en`` and ``test_mode`` lifted, and repairs setup and hold, with every standing cell kept in place. The static test inputs are constants under case analysis, so the earlier repairs saw no slew on their trees, while sign-off limits slew in both modes: the first sign-off run of the compact bank found 29 pins of the ``scan_en`` tree at 0.329 ns against 0.32 ns.

About 5,450 flops go into the 16 bank chains, 340 or 341 flops each.

Top floorplan
~~~~~~~~~~~~~

The spine (50 um) and the 12 um channels stay, so the top narrows by twice the bank's cut. The east banks' origin snaps to the M4 grid at 142.464 um, and the die ends 12 um past the east banks. The banks' y origins snap to the M4 grid too, the mirrored ones where y + H = 0.024 um modulo 0.048 um. Rounded to the nearest grid point as in 1.1, they leave the north and south channels 12.012 um wide, so the compact top snaps them toward the middle channel (south, middle and north channels of 11.964, 11.976 and 12.000 um) and ends the die 12 um past the north banks: 234.924 x 244.38 um (57,410.7 um2, aspect ratio 1.04). The west and east edges are therefore 0.06 um shorter than in 1.1, and their pins keep the 1.1 positions. The north edge's APB pins stay centred on the spine and the south pins (reference, resets, test, and the banks' scan pins west of the PLL keep-out) keep their spacing from the spine, both in the same order as in 1.1. The lane from the south channel passes beside the keep-out as in 1.1, and the gap between the keep-out and the south-east bank stays 1.4 um. The top's logic stays in the spine and channels.

Bumps and grid
~~~~~~~~~~~~~~

The grids are drawn again for the new outlines by the same scripts, and the IR-drop shares are unchanged. At the 1.1 bump pitch of 50 um, the east VSS column at 237.5 um falls off a 234.9 um die, which leaves 19 VSS bumps against 24 and the far halves of the east banks up to 35 um from the nearest one. The compact top therefore has five bump columns a net at a 46.98 um pitch (VDD at 11.7 + 46.98k um, VSS half a pitch on), in rows 50 um apart as before, and 24 bumps of each net once those over the PLL keep-out are left out. Its drop was computed at floorplan, before the outline was fixed (runs/top_compact_ir.rst).
