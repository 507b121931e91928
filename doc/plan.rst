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

A completion is made when ``base`` advances and an acknowledgment when a path's next expected sequence advances. Each bank merges them by key in a completion buffer of 12 entries and an acknowledgment buffer of 24. The throughput workload (four connections and 16 path keys a bank) fits those keys, so it never defers an event. With more keys than entries, an event that finds no entry sets a pending bit for its key, and report operations read the connection's current state later. This keeps the bank retiring a record per cycle when the output ports, which carry one word per cycle each, are the bottleneck, and it loses no final state. The cost is one pipeline slot per report when the bank input is busy, one in 15 cycles while a pending bit is set, so four busy banks still retire 3.73 records per cycle (4 x 14/15).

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

Release 2.1: the compact product ready for metal-only changes
-------------------------------------------------------------

Release 2.1 is the compact product of release 2.0 made ready for fixes that change only metal and via masks. Its function, outlines, pins, port budgets and limits are those of 2.0. Its layouts add spare cells at both levels and a revision byte at the top that a metal change can set. The sign-off configurations ``rob_bank_spares`` and ``rob_top_spares`` take the compact limits, whose outline goals now hold the 2.0 outlines (bank 8,385.4 to 8,385.7 um2, top 57,410.6 to 57,410.9 um2), because the chip's floorplan keeps the compact footprint. The module names stay ``rob_bank`` and ``rob_top``, and the pin tables of both levels equal those of 2.0. The 1.1 testbench stays locked, and release 2.0 still rebuilds byte for byte.

The sources are those of 1.1 with one change at the top, kept as spares/rtl.patch, which takes the low byte of ``ID`` from eight revision bit cells. ``ID`` still reads 0x524F4202, and the interface document (section APB registers) gives the meaning of its low byte. Both levels are built by the whole flow from synthesis into build/spares, with the compact settings and a settings file of the release over them (flow/rob_bank/spares.tcl, flow/rob_top/spares.tcl). Spares and revision bits go in after the first global placement, so the bank's starting utilization is that of its synthesis, as in 2.0.

The figures of this section come from the layouts of commit f40fce6 in build/spares and build/metal, their sign-off runs and ``make checks-2.1``, which the release run of b4a5f2e rebuilt byte for byte (runs/release_2.1.rst).

Spare islands
~~~~~~~~~~~~~

Spares stand in islands, each with one minimum mix of cells, and islands are placed by distance rather than by count. No standard cell may be more than 18 um from an island, over every row of a level that can hold cells, so that a fix finds every kind of gate within a short wire of the logic it changes.

The islands are chosen after the first global placement. Each row contributes points on a 2 um grid along its middle, with the row's y rounded to the grid. A candidate centre reaches every point within 16.5 um of it, and centres are taken greedily, each time the one that reaches the most points not yet reached, until every point is reached. An island that the others make redundant is then dropped, the last chosen first. Ties are broken by position, so that a build repeats exactly. Away from the ends of a row, a cell's centre lies within 1 um of a grid point in x and in y, so it is at most 16.5 + 1.41 = 17.9 um from the centre of an island, and nearer to the island's cells. Within 2 um of a row's end it can lie up to 2 um past the row's last point, and there the margin rests on the island's cells around its centre. The spare checks measure the distance on the final layout.

Each cell of an island is then placed, widest first, at the free site nearest the centre, looking first within 1.5 um of it and then farther. The cells are FIRM, so that legalization works around them and no logic cell is moved for them.

Both levels cover every row. The top must, because the port and hold buffers of its repairs go into every channel, not only where cells stood at the first placement. A first build of the 2.1 top that covered only the rows near the cells of the first placement left a hold buffer 91 um from the nearest island. In the final top, the cells other than spares, taps, fill and decap stand as follows, counted by the centre of each cell and island, with the spine from x = 92.46 to 142.46 um, the west and east channels outside the banks' x span, the south and north channels outside their y span, and the middle channel between the two rows of banks.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - island centres
   * - spine
     - 8,706
     - 24
   * - middle channel
     - 1,315
     - 7
   * - west channel
     - 421
     - 10
   * - north channel
     - 368
     - 6
   * - south channel
     - 249
     - 7
   * - east channel
     - 160
     - 8

At the top, island centres keep clear of the pins of two kinds of macro, measured from the box of each macro's signal pins. They keep 8 um from the banks' pins, which face the spine and meet the middle channel at its two ends, and 2 um from the queue SRAMs' pins, which face the 7 um channel between them. The top's island cells also stay off the partial placement blockages that hold the strips in front of the SRAM pins to a low density. In the bank, island cells may stand under the window channel's partial blockage, which only thins the placement there.

The ends of the middle channel are where the banks' wires and the channel's turn into the spine, and they were the top's congested area in every build, in 2.0 too. The global route of a first 2.1 top, with islands on those corners, ran 713 tracks over, against 15 for the 2.0 top. With island centres 4 um off the banks it came to 7, but after a change of the bank's views it ran 229 to 256 tracks over with 4 or 8 um and did not close in detailed routing. The top therefore holds the placement to 40% within 8 um of each end of the middle channel during global placement (the blockages are taken off before legalization, because the legalizer counts their sites as lost), and the global route then ran 6 tracks over, all with free tracks, and the detailed route closed.

Island mix
~~~~~~~~~~

Every island holds the same 20 cells. All are of the RVT flavour (``_ASAP7_75t_R``), like the logic around them. The kit has no 2:1 mux cell, so an AO22 stands in its place, and with an inverter on the select it makes one.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - serves
   * - ``inv``
     - ``INVx1``, ``INVx2``
     - 2 + 1
     - inversion, and the inputs and outputs that turn NAND and NOR into AND and OR
   * - ``buf``
     - ``BUFx2``, ``BUFx4``
     - 2 + 1
     - slew and load, and a wire from the island to the logic
   * - ``delay``
     - ``HB4xp67``
     - 1
     - hold
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - NAND, and with inverters AND and OR
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - NOR, and with inverters OR and AND
   * - ``aoi21``, ``aoi22``
     - ``AOI21x1``, ``AOI22x1``
     - 1 each
     - complex gates
   * - ``oai21``, ``oai22``
     - ``OAI21x1``, ``OAI22x1``
     - 1 each
     - complex gates
   * - ``ao22``
     - ``AO22x1``
     - 1
     - a 2:1 select, in place of a mux
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - compares and parity
   * - ``flop``
     - ``SDFHx1``
     - 2
     - a new register
   * - tie
     - ``TIELOx1``
     - 1
     - the inputs of the island's unused spares
   * - all
     -
     - 20
     - 2.435 um2 of cells

A level's total follows from its island count. The own checks of ``make checks-2.1`` gave the following, where a level's logic cells are those with a signal pin, spares included. The row area is the sum of the rows of each level's final DEF.

.. list-table::
   :header-rows: 1

   * - level
     - row area
     - islands
     - spare cells
     - share of logic cells
     - spare area
     - share of logic cell area
     - farthest cell from an island
   * - ``rob_bank``
     - 5,328 um2
     - 16
     - 320
     - 1.30% of 24,554
     - 38.96 um2
     - 0.99% of 3,916.30 um2
     - 16.713 um
   * - ``rob_top``
     - 17,239 um2
     - 62
     - 1,240
     - 9.95% of 12,459
     - 150.96 um2
     - 8.31% of 1,816.68 um2
     - 17.452 um

About 2% of a level's cells and 1% of its cell area were expected. The bank meets that. The top is far over it, at 9.95% of its cells and 8.31% of its cell area, because the island count follows the area of rows and not the number of cells. The top has 3.2 times the bank's row area but half its logic cells, and most of that area lies in 12 um channels. An island centred in such a channel reaches only 2 x sqrt(16.5^2 - 6^2) = 31 um of it, so the channels around the banks take 38 islands for 2,513 cells. The top's spares take 150.96 um2, 0.26% of its die, inside the 2.0 outline. The four banks and the top hold 2,520 spare cells in all.

The mix was checked against the one functional patch of this design, the 706 cells that the ECO of release 1.1 added to the bank. They are counted below from the 1.1 and 1.0 final DEFs of the bank.

.. list-table::
   :header-rows: 1

   * - cells of the 1.1 patch
     - count
     - spares that build them
   * - ``INVx1`` 133, ``BUFx2`` 7
     - 140
     - ``inv``, ``buf``
   * - ``SDFHx1`` 128
     - 128
     - ``flop``
   * - ``OR4x1`` 59, ``OR3x1`` 44, ``OR5x1`` 27, ``OR2x2`` 23, ``AND2x2`` 18, ``AND3x1`` 16, ``AND4x1`` 4
     - 191
     - ``nand2``, ``nor2``, ``inv``
   * - ``NOR2x1`` 46, ``NAND2x1`` 20
     - 66
     - ``nand2``, ``nor2``
   * - ``OA211x2`` 58, ``AOI211x1`` 39, ``OA332x1`` 18, ``AO221x1`` 9, ``OAI21x1`` 9, ``AO32x1`` 9, ``OA22x2`` 9, ``AO33x2`` 8, ``OAI22x1`` 3, ``AO21x1`` 3, ``AO332x1`` 2, ``AO331x1`` 2, ``OA331x1`` 1, ``AOI21x1`` 1, ``OA21x2`` 1, ``MAJx2`` 1
     - 173
     - ``aoi21``, ``aoi22``, ``oai21``, ``oai22``, ``ao22``, with ``nand2`` and ``nor2``
   * - ``XOR2x2`` 6, ``XNOR2x2`` 2
     - 8
     - ``xor2``, ``inv``

The mix builds every kind of gate in the patch. NAND2, NOR2 and inverters make every OR and AND of it, and the AOI, OAI and AO22 cells its complex gates, where wider ones take two or three spares. Each island has three buffers, a delay cell and two flops, where the whole 1.1 patch needed five hold buffers and one slew buffer after repair, so that a small fix finds its buffers and hold delay beside its gates. The mix does not make room for a feature of the 1.1 patch's size. Its 706 cells would take more than twice the bank's 320 spares, and its 128 registers four times the bank's 32 spare flops. Spares serve fixes of 5 to 30 gates with one or two registers, which an island and its neighbours hold.

Spare flops
~~~~~~~~~~~

Spare flops are the design's scan flop (``SDFHx1``), not dont_touch, because a dont_touch flop stops the clock tree builder. D is on the island's tie-low net (``spareNN_low``). CLK is connected to the core clock ahead of the tree, to the net of the ``core_clk`` port in the bank and of the PLL's output at the top, so that the tree builder hangs each spare flop on a leaf of its region like any other register. A fix that uses one then adds no clock sink and changes only its D and QN wiring. SE is on ``scan_en``, and the chain stitch takes the spare flops with every other flop of the core domain, so each one drives its successor's SI from QN.

The bank's 16 chains hold 342 or 343 flops each (5,484 flops, 32 of them spares, in build/spares/rob_bank/reports/scan_chains.txt). The top's 10 core chains hold 188 or 189 (1,881, 124 of them spares) and its APB chain 207, all within 400.

The design's scan flops have no reset pin and are reset through their D logic, so a spare flop with D tied low holds its reset value from the first clock edge. A fix that uses a spare flop gates its D with the core reset, from spare gates, where its register needs a reset. Neither trial register below needs one.

Revision byte
~~~~~~~~~~~~~

Each bit of the low byte of ``ID`` is an instance ``u_revision_bitN`` (N = 0 to 7) of ``rob_revision_bit`` under ``u_apb_regs``. It holds a tie-high ``u_high`` (``TIEHIx1_ASAP7_75t_R``) and a tie-low ``u_low`` (``TIELOx1_ASAP7_75t_R``), and the bit's net is on one of them. Synthesis keeps both cells of every bit. After the first placement each pair is placed side by side, FIRM and dont_touch, in the row place nearest the gate that reads the bit, so that a metal change moves the bit's short net from one tie to the other in the lower layers. Release 2.1 has bit 1 on its tie-high and the other seven on their tie-lows. The spare checks leave the revision cells out of the island distance, because a revision changes them in place.

Test-input trees
~~~~~~~~~~~~~~~~

``scan_en`` and ``test_mode`` are constants under case analysis in both modes, so a repair sees no slew on their trees, while sign-off limits slew in both modes. In 2.0 the compact bank's ``scan_en`` tree was repaired only on the routed database. In 2.1 both levels repair these trees at placement, before the clock tree, with the case analysis of both inputs lifted, to 25% below the slew limit of 320 ps (240 ps). With 10% the routed ``scan_en`` tree of an earlier 2.1 top came to 326 to 328 ps, and one net of the bank's to 382 ps.

Every buffer and inverter of each tree, the repair's own among them, is then held with its nets by dont_touch, so that no later repair resizes them for timing that they do not have under case analysis (an earlier build had the bank's net at 382 ps driven by an ``INVx2`` of the SLVT flavour that the timing repairs had put there). The top's final stage lifts the case analysis again for a last report and fails on any slew or load violation.

Both levels repair on the routed database as a safeguard. The bank keeps the ECO stage of 2.0, and the top gets one of the same kind: each releases the trees, repairs slew with the case analysis lifted, holds the trees again, and then repairs setup and hold, and its log says what it repaired.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

A fix is made in metal by a stage of each level (flow/rob_bank/metal.tcl, flow/rob_top/metal.tcl) on a copy of a routed database, which ``METAL_BASE`` names, and the level's final stage then writes its views, GDS and netlists from the result. The stage extracts and times the start, reads a gate-level patch that ``METAL_PATCH`` names (a Tcl file of the commands below, written against the routed netlist), routes the changed nets and times the result.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``gate NAME KIND {PIN REF ...}``
     - takes the unused spare of the kind nearest the centre of the cells of its references, puts each input named on the net of its reference, and gives the output a new net (``metal_NAME``). A flop's output is its QN net, which stays on its chain
   * - ``rewire INST FROM TO``
     - moves every input of an existing cell on the net of one reference to the net of another
   * - ``move_loads FROM TO``
     - moves every load of the net on one output pin to the net of another, which gets one if it has none
   * - ``driver_of PIN``, ``load_of REF PATTERN``
     - name the cell that drives a pin's net, or the one load of a net whose cell matches a pattern

A reference is an existing pin (``instance/pin``), whose net is meant, a gate of the patch by its name, or ``tie``, the tie-low net of the island nearest the cell. A spare is unused while its output is open, or, for a flop, while its D is on an island's tie. dont_touch is lifted for the change and set again. No cell is added, removed, moved or resized.

The global route guides the changed nets on M2 to M4. A net that lost a pin loses its detailed wires and is routed again with M4 on top, so that the masks of M5 and above stay as they are where the route allows. A net that only gained pins keeps its wires and gets its new branches in a second pass with the full stack, because the router routes anew any net that has wire above its top layer. In each pass every other net's wires are marked fixed. flow/common/masks.py then compares the level's final DEF with that of the 2.1 base layer by layer, each wire, patch and via by its geometry alone, and fails if any cell or its place differs.

Trial patches
~~~~~~~~~~~~~

The stage is tried on the routed 2.1 layouts with one sample patch at each level, and the two are signed off as one revision. Each sample is an RTL patch in metal/ with its gate-level patch beside it, and each stays within what the specification allows, so that the locked bench judges it unchanged but for the expected ``ID``.

The bank's sample (metal/rob_bank.patch, metal/rob_bank.eco) registers the compare that forces a report slot a cycle ahead, so that the forced slot lands 14 cycles after the last report where it landed 15. That is within the interface's "at least once in every 16 cycles" (interface document, section Events and merging). It is a fair sample because it has the shape of a setup fix on the path to ``req_ready``, a compare taken off that path into a register of its own, and because its five gates and one spare flop are at the small end of the fixes that spares serve. The gates build ``report_wait == 11`` from the counter's inverted outputs, the spare flop registers it, and the slot compare's merge gate (an OR5) reads the flop's QN where it read ``report_wait[3]`` while its three other compare inputs go to the island's tie.

The top's sample (metal/rob_top.patch, metal/rob_top.eco) takes the mailbox acknowledge through a register of its own, one core cycle after ``done``. The four-phase handshake allows the acknowledge at any delay, so the change is within the specification, and it uses a gate and a spare flop (an inverter and the flop). It also flips revision bit 0 from its tie-low to its tie-high, so that ``ID`` reads 0x524F4203, and the bench patch metal/bench.patch changes only the ``ID`` that the bench expects. The flop needs no reset, because ``done`` is low from the first cycle of a reset and the reset holds the synchronizer's input low.

The patches took these spares (build/metal/rob_bank/reports/metal_patch.txt and build/metal/rob_top/reports/metal_patch.txt). The distance is from the centre of a gate's references to the spare.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - spare
     - cell
     - distance
   * - ``rob_bank``
     - ``low_bits``
     - ``spare01_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 12.7 um
   * -
     - ``bit2``
     - ``spare01_inv_2``
     - ``INVx2_ASAP7_75t_R``
     - 12.4 um
   * -
     - ``high_bits``
     - ``spare01_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 8.3 um
   * -
     - ``match_n``
     - ``spare01_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 0.9 um
   * -
     - ``match``
     - ``spare01_inv_1``
     - ``INVx1_ASAP7_75t_R``
     - 1.2 um
   * -
     - ``force_due``
     - ``spare01_flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - 1.5 um
   * - ``rob_top``
     - ``done_true``
     - ``spare06_inv_1``
     - ``INVx1_ASAP7_75t_R``
     - 7.9 um
   * -
     - ``acknowledge_flag``
     - ``spare06_flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - 1.7 um

The mask comparison (build/metal/rob_bank/reports/masks.txt and build/metal/rob_top/reports/masks.txt) gave the following. Neither level added, removed or moved a cell (45,038 cells in the bank and 79,526 at the top, fill included).

.. list-table::
   :header-rows: 1

   * - level
     - nets routed again
     - masks changed
     - masks kept
   * - ``rob_bank``
     - 10 rewired, 2 with new branches
     - M1 to M5, V1 to V4
     - M6, V5
   * - ``rob_top``
     - 5 rewired, 1 with new branches
     - M1 to M5, V1 to V4
     - M6 to M9, V5 to V8

At both levels M5 and V4 changed by removals alone (3 shapes on M5 and 2 vias on V4 at each level), each on one net that was routed above M4 before. In the bank it is the used spare flop's chain net (``spare01_flop_1_scan``), which only gained the merge gate as a load and lost its M5 segment when the second pass gave it the new branch. At the top it is ``done``'s inverted output, which lost the synchronizer's capture gate as a load and was routed again below M5. No new wire went above M4. A fix that changes a net routed above M4 therefore changes the masks above M4 where that net ran, which an ECO route that cuts only the changed end of a standing wire would avoid. Sign-off's ``[frozen]`` holds the base layers, not the metal ones, so masks.py is what reports this.

Sign-off
~~~~~~~~

``rob_bank_spares`` runs before ``rob_top_spares``, and flat timing, the own checks with the compact targets (``make checks-2.1``, which includes ``checks-spares``) and ``make pin-tables-2.1`` follow on the 2.1 layouts. The trial has its own configurations, ``rob_bank_metal_trial`` and ``rob_top_metal_trial``, with the compact limits and goals of no cell added, removed or moved. Their ``[frozen]`` table starts from the 2.1 final DEF and keeps the base layers, placement, clock tree, ports, pins, pin order and outline. Both require equivalence with the patched RTL in build/metal/src. The bank's trial runs first and its views are written from its database. The top's trial is built on those views, with ``levels`` on the bank trial's report, and flat timing and the own checks run on the merged trial layout (``make checks-metal-trial``), because a fix changes both levels in one mask set. ``make signoff`` runs all four.

A hand-off of an earlier compact top put its shift setup 2.1 to 3.4 ps below sign-off, with other reference registers in func and shift at SS. The hand-off's own sessions had sign-off's figures, and the loss came from timing its standalone files in the router's timer, which takes the inputs of a gate that carry one signal as switching together, where sign-off's timer takes them one by one. On the worst shift path, from ``apb_presetn`` through the APB reset synchronizer's bypass to ``apb_pready``, both inputs of the last AND gate carry ``apb_presetn``, and the rising output came 10.5 ps later. The two modes' reference registers lay 0.00002 ps apart from the mean arrival, with arrivals 4.8 ps apart, and the choice changed no figure. The hand-off check now times inputs one by one, and the shift files count from the registers that func chose at the same corner (integration notes, section Constraints). ``make handoff-2.1`` writes the views of release 2.1 into build/handoff_2.1, and the own check ``handoff-sdc`` requires them to be within 1 ps of sign-off, as for the earlier releases.

Release 1.2: the full-size product ready for metal-only changes
---------------------------------------------------------------

Releases 1.0 and 1.1 are the products in the specification's outline, but their north and south channels are 12.012 um, over the 12 um limit, and they hold no spare cells. Release 2.1 has the spares and meets the channel limit, in the compact outline only. Release 1.2 builds 2.1's function and production features by the whole flow in the outlines of 1.0, with every channel at most 12 um, and answers 2.1's open points at their cause. Its configurations ``rob_bank_full`` and ``rob_top_full`` take the locked 1.0 limits unchanged. The module names stay ``rob_bank`` and ``rob_top``, and clocks, modes, port names and port budgets are those of 1.1. Releases 1.0, 1.1, 2.0 and 2.1 with its trial stay frozen.

The sources are those of 2.1: the 1.1 sources with the revision byte of spares/rtl.patch, so ``ID`` reads 0x524F4202. Both levels are built into build/full by flow/full/full.mk, with the spares' settings of 2.1 and a settings file of the release over the 1.0 settings (flow/rob_bank/full.tcl, flow/rob_top/full.tcl). Every answer below that touches a shared script is taken only where one of these files sets it, so the scripts take their old path for the earlier releases.

The figures of this section come from the layouts in build/full and build/full_metal, their sign-off runs and ``make checks-1.2`` and ``make checks-full-metal-trial``, whose commits the run records name (runs/full.rst, runs/full_metal_trial.rst).

Outline and pins
~~~~~~~~~~~~~~~~

The bank keeps the 1.0 outline, 90.828 x 104.220 um (9,466.1 um2), with the 1.1 arrangement of its seven SRAMs. The top keeps the 1.0 width of 255.656 um. Its banks' y origins snap toward the middle channel as in 2.0, so the die ends 12 um past the north banks at 244.380 um, 0.060 um lower than 1.0 (62,477 um2, aspect ratio 1.05). The channels come to 12.000 um west, 11.996 um east, 11.964 um south, 12.000 um north and 11.976 um in the middle.

Every pin keeps its order, layer and place along its edge (``make pin-tables-1.2`` compares the tables of doc/pins/full with those of 1.1). The 83 pins of the north edge move 0.060 um south with the die's edge, and no other pin moves. The integration notes list them.

The 56% starting utilization is met by the outline, which was fixed at the 1.0 RTL freeze and which the locked die goal holds. The 1.1 counters were added after that freeze, so 1.2's own synthesis starts higher in the same core. The own check ``utilization`` judges the 1.0 freeze netlist in the 1.2 core and prints 1.2's own start beside it without judging it: 56.2% and 57.0%.

Island mix by region
~~~~~~~~~~~~~~~~~~~~

The 2.1 rule holds at both levels: no cell more than 18 um from an island, over every row. Islands are fixed after the first global placement, before the port and hold buffers that fill the top's channels exist, so the mix is decided from the floorplan's geometry. An island whose 18 um reach meets the spine (between the west banks' east edge and the east banks' west edge, over the core's height) or a lane fence keeps 2.1's 20-cell mix with two flops. Every island of the bank reaches its logic and keeps the full mix. Every other island of the top, in the outer parts of its channels, holds the channel mix of eight cells and its tie cell: ``INVx1`` and ``INVx2``, ``BUFx2`` and ``BUFx4``, ``HB4xp67``, ``NAND2x1``, ``NOR2x1`` and ``AO22x1``, all RVT. A fix there gates or delays a port or bank net.

Channel islands hold no flop. The nearest core clock sink can be 97 um away, so a flop there needs a clock branch of its own, and in 2.1 those branches set the skew (runs/trace_2.1.rst). A fix in a channel that needs a register takes a flop of the nearest logic island. 2.1's cure at the ends of the middle channel is kept (island centres 8 um off the banks' pins, placement held to 40% within 8 um of each end), and the islands there reach the spine and keep the full mix.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - full mix
     - channel mix
     - spare cells
     - share of cells
     - share of cell area
   * - ``rob_bank``
     - 17
     - 17
     - 0
     - 340
     - 1.38%
     - 1.05%
   * - ``rob_top``
     - 66
     - 29
     - 37
     - 913
     - 7.54%
     - 5.58%

The top stays far over the 2% of cells expected of a level, because its 12,111 cells are spread over 62,477 um2 and the rule covers every channel row. The channel mix takes its share from 2.1's 9.95% to 7.54%. The spare flops are 34 in the bank, on 16 chains of 342 or 343 flops, and 58 at the top, whose 75 chains hold 181 to 343 flops.

Answers to the open points of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The points were traced on the 2.1 layouts first (runs/trace_2.1.rst).

The bank's setup slack fell from +75.0 to +30.2 ps because the route stage's repair on the global routes keeps only its margin (5 ps) in hand. In 2.0 the design reached it 7 ps short of that margin, so the repair sized cells for speed. In 2.1 it arrived with 26 ps and gave the rest back for area and leakage, 867 of its 1,054 changes being threshold-voltage swaps. The 1.2 bank sets that margin to 60 ps (``route_setup_margin``), so the slack no longer depends on where the clock tree stage leaves it. The bank signs off at +110.5 ps with 5.0% SLVT cells.

The top's clock skew rose from 15.4 to 28.6 ps because the tree grew from 58 to 111 buffers for the spare flops in every channel. The latest sinks were spine registers between the completion queue SRAMs on the branch that also fed the north and west channel islands, and the channel islands' own flops at the die's edges. With no flop in a channel island, the 1.2 top's skew at sign-off is 16.9 ps.

The test-input trees were repaired at placement on a wire estimate made while ``scan_en`` and ``test_mode`` were still constants, and the estimate gives the nets of a constant no wire. In 1.2 the placement stage repairs the design, legalizes and routes globally, and the trees are then repaired with the case analysis lifted on the global route's parasitics, which include those nets (``test_tree_parasitics``). The routed-database safeguard then repaired nothing at either level.

The top's reset-synchronizer mutant changes no port that the interface defines, so it is not equivalent only inside the design. A directed bench of the project's own catches it (test bench notes, section Core reset synchronizer).

Route of the 1.2 top
~~~~~~~~~~~~~~~~~~~~

The first detailed route of the 1.2 top stopped on 22 end-of-line violations on M4 at the pins of the two queue SRAMs nearest the crossbar, on six nets, four of them the tie nets of the SRAMs' write masks. The route stage of the 1.2 top therefore takes the wires off the nets in a violation and routes them again with every other wire standing (``route_rewire_rounds``). One round cleared them.

Metal-only stage and trial of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.1 stage routed a net that lost a pin again whole, so a changed net that ran above M4 changed M5 and V4. With ``metal_keep_wires`` set, as the 1.2 levels set it, the stage keeps the standing wire of every changed net. A net with no wire above M4 is routed anew below M5, or keeps its wire and gets its new branches where it only gained pins. A net with wire above M4 is cut back to its remaining pins, removing only dangling pieces up to M4, and its new pins are routed with M4 on top to a temporary port placed on the kept wire at its M2 to M4 point nearest to them. The kept wire is held as special wire during that route and every other wire is fixed. The stage then fails if a kept net is not one connected piece, counts the shapes above M4 that differ on the changed nets (reports/metal_nets.txt), and runs the router's check on the whole layout. The 2.1 trial runs without the setting and rebuilds byte for byte.

The stage writes the spares it used with their islands and mixes (reports/metal_patch.txt) and fills the sign-off entries that name a spare of the patch from a template (metal/full/rob_top.signoff), so that ``rob_top_full_metal_trial`` includes its crossing entry for the acknowledge register from the stage's output.

The 1.2 trial takes the two 2.1 samples (metal/full/rob_bank.eco and the mailbox acknowledge with revision 0x03 in metal/full/rob_top.eco) and one more top sample on a channel island. An ``HB4xp67`` delay cell is put in front of the AO32 gate in the middle channel that reads ``u_bank0/cpl_valid``, an endpoint with about 789 ps of setup slack at SS. It is a fair sample of a channel fix because it delays a bank net inside a 12 um channel of port buffers, as a hold fix would, and the delay cell is a buffer, so the RTL and the locked bench are unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - spare
     - island and mix
     - distance
   * - ``rob_bank``
     - ``low_bits``, ``bit2``, ``high_bits``, ``match_n``, ``match``, ``force_due``
     - ``spare13_nor2_0``, ``_inv_1``, ``_nor2_1``, ``_nand2_0``, ``_inv_2``, ``_flop_1``
     - ``spare13``, full
     - 0.3 to 12.8 um
   * - ``rob_top``
     - ``done_true``, ``acknowledge_flag``
     - ``spare11_inv_2``, ``spare11_flop_1``
     - ``spare11``, full
     - 9.2 and 1.4 um
   * -
     - ``valid_delay``
     - ``spare30_delay_0``
     - ``spare30`` at (80, 122) um in the middle channel, channel
     - 16.5 um

Neither level added, removed or moved a cell. The bank routed 10 nets anew and gave 2 new branches, and the top routed 7 anew and took 2 nets that ran above M4 (``u_bank0/cpl_valid`` and the used flop's chain net) to a tap. The masks that changed are M1 to M4 and V1 to V3 at both levels, and M5 and above and V4 and above are kept (reports/masks.txt of each level, which ``make full-metal-trial`` fails on where a mask above M4 changes).

Release 1.3: acknowledgment of path duplicates
----------------------------------------------

Release 1.2 makes an acknowledgment word only when a path's next expected sequence ``next_seq[p]`` advances. A path duplicate is a record whose path sequence q is behind ``next_seq[p]``, that is, q - ``next_seq[p]`` modulo 2^32 is 2^31 or more. It is counted in ``path_duplicates`` and makes no word. When the network loses the word that carried a path's last advance, a sender with a full window retransmits its oldest unacknowledged sequence. Each retransmission is a path duplicate, so no word is made again and the path stalls. ``read_path`` lets software read the state, but it makes no word either.

Release 1.3 changes the rule, and ``ID`` reads 0x524F4203. A path duplicate sets the pending bit of its acknowledgment key, and a report operation then makes the word from the path's current state. Reports take the pending keys in round-robin order by connection and then by path, so that the word keeps the interface's bound while duplicates of a lower path of the same connection keep arriving, and an APB write is taken only at the edge at which ``apb_pready`` is high. The interface document gives the rules, the bound and the outcome of a record taken between ``open`` and ``set_path`` (sections Window and path state, Events and merging, Throughput and latency, and Resets). Outlines, floorplans, pins, port budgets, limits, grid and bump map are those of 1.2, and releases 1.0, 1.1, 2.0, 2.1 and 1.2 with their trials stay frozen.

``make duplicate-ack-source`` writes the sources into build/duplicate_ack/src: the 1.2 sources with duplicate_ack/rtl.patch, duplicate_ack/bench.patch and fixes/rtl.patch applied (flow/duplicate_ack/duplicate_ack.mk). The locked 1.1 bench and the 1.2 sources stay as they are. The layouts are made in build/duplicate_ack by the whole flow with the 1.2 settings.

Pending bit or direct word
~~~~~~~~~~~~~~~~~~~~~~~~~~

A path duplicate could make its word directly in the event register. The 32-bit ``next_seq`` select of that register is indexed by the path that a report operation answers, so a direct word would need a second select indexed by the record's path, on a net shared with ``event_path`` and the report terms. The report operation already selects the right path's state, so the duplicate only sets the pending bit of its key and the existing report logic makes the word. Because a report reads the current state, a repeated word carries the last state of its key or a newer one.

RTL change
~~~~~~~~~~

In the bank, the set of the acknowledgment pending bits takes the registered path-duplicate flag beside the merge buffer's set (an event that finds no room). The flag is registered on the same edge as the event registers, so the two terms meet without another register. The ``deferred`` sum keeps the merge buffer's set alone, because a duplicate makes no event. The duplicate's term is masked by the event flag. A duplicate and an acknowledgment event never meet, because one operation leaves X in a cycle, but the mask keeps the set apart from the clear (an event that takes or replaces an entry) in every state of the registers. At the top, revision bit 0 is tied high.

Report order
~~~~~~~~~~~~

A report answers the lowest pending path of the bits that it reads in R1. If only the rows took turns, a stream of duplicates on path 0 of a connection would set that bit again before each report of the row, and every report of the row would answer path 0 while a higher path of the row waited for the stream to end. The pending logic therefore keeps the row of the last report, the path that it answered and a flag that is set when the report read two or more pending paths. While the flag is set and a bit above the answered path of that row is pending, the candidate register takes that row, and the report that starts from it has its acknowledgment bits masked to the paths above the one answered. This is a round robin over the 512 acknowledgment keys by row and then by path, so each report ahead of a waiting key takes a different key.

The hold depends on a pending bit, not on the flag alone. A path above the answered one can be cleared by its own event while no report enters, because the bank is busy and reports come only in forced slots. A row held on the flag alone would then take the next forced slot, answer nothing and keep another row's duplicate waiting for one more slot, 15 cycles past the bound. A held row is read in the cycle before the candidate register takes it, so a held report answers none only where an event clears those bits between that read and the report's own read in R1, as a report chosen by the row search can where events clear its row. A report taken from the round robin is never masked, even where it lands on the last report's row, so the flag travels with the candidate row into R0.

The bits of the held row come from the read port of the pending bits, which serves the report in R1 and reads the held row in every other cycle, so the hold costs a select on the read address and no second 512-bit select. A report in R1 never meets a set flag, because a report clears the flag when it enters and sets it in X, and no report enters while another is in R1 or X. The flag and the path are known in X, two cycles before the earliest next report can enter, so the candidate register takes the held row in time. The cost is 13 registers and a few gates beside the 128-row search, which is unchanged.

APB completion
~~~~~~~~~~~~~~

``apb_pready`` is ``apb_presetn`` and the synchronized APB reset, so it falls as soon as ``apb_presetn`` does, while the synchronized reset reads high until the next edge. The register writes are enabled by ``apb_psel``, ``apb_penable`` and ``apb_pready`` itself, so a write is taken exactly at the edge at which the master sees the access complete. ``apb_presetn`` is timed as an APB input, so the new path from the port to the register enables has the whole APB budget.

Verification
~~~~~~~~~~~~

The bench patch gives the reference model the new rule and the bench the expected ``ID`` of 0x524F4203. A directed bench of the release covers these cases:

- a lost acknowledgment followed by retransmissions of the oldest unacknowledged sequence, each answered by a word with the current ``next_seq``
- a duplicate on path 2 while path 0 of the same row is pending, and with nothing pending and path 3 at another value, where the word must carry path 2's state
- a duplicate in the cycle after an advance of its path
- a duplicate below the window
- a duplicate on a closed connection and on a masked path, which must make no word
- a duplicate after ``set_path``, and a record between ``open`` and ``set_path`` with the outcome that the interface states
- duplicates in many rows at once, each word within the interface's bound, with ``deferred`` unchanged

``make duplicate-ack-bench`` runs it on the 1.3 RTL and netlists, and ``make duplicate-ack-bench-1.2`` runs it on the 1.2 netlists, where it must fail. The message model of ``make model`` gets an acknowledgment network that can lose one word and a sender with a window of one. Its retransmission is a timeout, enabled only while nothing of its key is in flight (no record in the pipeline, no merge buffer entry or pending bit and no word queued), and the model counts retransmissions since the last acknowledgment that the sender took. The count must exceed its bound under the 1.2 rule and stay within it under the 1.3 rule.

A second bench at the ports, checks/report_cutoff_tb.sv, judges every duplicate's word against the bound while duplicates of a lower path of the same connection arrive every 1, 2, 3 or 5 cycles, with several paths and two rows repeated, and cuts off writes of ``PLL_CONTROL``, ``PLL_CONFIG`` and ``MBX_COMMAND`` by ``apb_presetn`` at points across the access phase. ``make report-cutoff-bench`` runs it on the RTL of releases 1.3, 3.0 and 1.4, and ``make report-cutoff-bench-unfixed`` on their sources without fixes/rtl.patch, where it must fail in both groups. Its report cases include a row whose higher path is cleared by its own event while the bank is busy, and ``make report-cutoff-bench-unmended`` runs the bench on the three products with the row held on the flag alone and the next report masked whatever its row (tests/cases/report_hold_unmended.patch), where those cases must fail.

The sign-off configurations ``rob_bank_duplicate_ack`` and ``rob_top_duplicate_ack`` take the locked 1.0 limits, whose die goals hold the 1.2 outlines. Both require equivalence with the patched RTL in build/duplicate_ack/src. The bank's configuration runs first, and the top's is built on the bank's 1.3 views, with ``levels`` on the bank's report.

Release 3.0: the deep-window derivative
---------------------------------------

Release 3.0 is a second full-size product for networks whose paths differ more in delay. The window depth W is 512 segments, the top of the 128 to 512 that the requirements accept, so a connection holds twice the reorder span. The function is otherwise that of release 1.3: 48-bit counters, path duplicates acknowledged, the revision byte of tie pairs and spare islands. ``ID`` names the deep-window function with a code of its own (0x524F44) and reads 0x524F4401, and ``WINDOW`` reads 512 (interface document, section Release 3.0: the deep window). The sources are 1.3's patched copy with a further RTL patch (deep/rtl.patch), and the bench is 1.3's patched copy with a bench patch (deep/bench.patch), both applied by ``make deep-source``. It is built by the whole flow from synthesis, in outlines of its own, into build/deep. The sign-off configurations are ``rob_bank_deep`` and ``rob_top_deep``, and the modules keep their names. Releases 1.0, 1.1, 2.0, 2.1 and 1.2 and both trials stay frozen and rebuild byte for byte.

Memories and pipeline
~~~~~~~~~~~~~~~~~~~~~

A bank holds eight window SRAMs, the context SRAM and two path SRAMs, eleven ``fakeregfile_128x64`` in all, so the product places 49 macros (44 in the banks, the four queues and the PLL). The stages are those of 1.x, and every window-wide register is 512 bits wide: the segment bit, the R1 window, the previous row, the write register and its copy by the SRAMs. ``read_window`` selects one of eight words of the copy.

X loop
~~~~~~

The loop keeps its single cycle: the 2:1 row select, the bit set, the first zero from the head with wrap at bit 511, the clear and the base update. Neither an interlock nor a second cycle for one connection is used, because one connection must still retire one record per cycle. Its budget is the 953 ps of logic and wire derived above.

At 256 bits the loop took about 660 ps in synthesis, and placement used most of what was left. A plain widening to 512 adds a prefix level, a buffer level on the select and a span of four SRAMs in place of two, which would leave it about 120 ps short once placed. So the loop is shortened before its first placement:

- both 256-bit halves are searched at once, each from the head and from bit 0, and joined by the lower half's carry and all-ones flag, so no carry runs through 512 bits;
- the head is kept one-hot beside its binary form, in the write register and in the X register (decoded in R1 from the merged context), so the head decode and the first zero's encode are no longer in series. The new one-hot head is the first zero itself, which the search gives without an encoder, and an ``open`` takes it from the segment-bit decode of its base;
- each half's binary head is encoded before the join, so the encode is off the carry's path.

The one-hot heads cost 1,024 flops. The loop alone, synthesized at 650 ps at SS so that synthesis builds its fastest structure (``make deep-loop``), takes 479.3 ps from register to register and 542.7 ps from the row select, against 474.5 and 518.0 ps for the 256-bit loop of 1.3 by the same recipe and 634.4 and 713.7 ps for the plain widening. These figures hold no wire and no span and serve the structure only. The loop is judged placed.

Placed with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, at the slow corner and with ideal clocks, the 3.0 bank has +61.9 ps of setup slack, and the loop's own worst slack is +69.6 ps at the context copy (``u_execute.copy_context[0]``), from the row select through the merge, the lower half's search, the head encode and the context. The 256-bit bank of 1.2 had +57.5 ps at the same stage, with +62.1 ps at the context copy. The gate for the rest of the flow was placed slack within 5% of the period (-62 ps), so no change of the RTL or the floorplan was needed.

Sizes
~~~~~

The first synthesis of the 3.0 bank gives 31,319 cells and 7,753 flops, with 7,749.7 um2 of which the SRAMs take 3,089.9 um2. The five window-wide registers add 1,280 flops to 1.3's 5,452, and the one-hot heads 1,024 more. The bank's 25 spare islands add 500 cells with 50 flops, so the bank holds 7,803 scan flops. Chains of at most 400 then need 20 chains (390 or 391 flops), not the 18 first planned, whose count of about 6,800 flops left out the one-hot heads. The top then has 4 x 20 + 11 = 91 scan ports. The top's first synthesis gives 7,179 cells and 1,980 flops, with 82 spare islands (1,156 cells) added at placement. The limits' cell ceilings, 60,000 for the bank and 16,000 for the top, hold these with room.

Chains and scan ports
~~~~~~~~~~~~~~~~~~~~~

The chain counts are settings of each release: ``scan_chain_count`` of the bank and ``bank_scan_chains`` of the top, 16 by default and 20 in 3.0 (flow/rob_bank/deep.tcl, flow/rob_top/deep.tcl). The top's first chain port, its south pin rows and the floorplan check follow from them. The top's constraints take the APB chain as the last scan port and time every other one on ``core_clk``, so the 1.x constraints serve 3.0 unchanged in meaning. A top floorplan whose chain settings disagree with the netlist's scan ports stops (``make check-scan-ports-top-deep-fails``).

Bank floorplan
~~~~~~~~~~~~~~

The bank is four SRAMs high: 504 rows (136.08 um of core) over the 134.4 um of a column. Window SRAMs 0 to 3 stand on the west edge from the south and window SRAMs 4 to 7 face them from the north, so the 512 bits come from two columns of four, and the wrap from bit 511 to bit 0 crosses the channel at its south end. The X block sits in the 48 um channel between the columns. The context SRAM and both path SRAMs stand back to back with window SRAMs 6, 5 and 4 and face the port-side logic, and the south end of their column is left to the port logic by the pins. The context's write copy, the event registers and the merge and row-select registers are held in a fence of 10.8 x 8.64 um in the middle of the channel, so that their wires over the SRAM columns are whole-cycle paths. A fence over the whole channel cannot be placed, because the placer closes a fence to every other cell. The channel's density cap for global placement is 85%, against 60% in 1.2, because at 60% the placer pushed about 600 registers of the upper window half behind the east column, and 768 rather than about 1,250 nets then crossed it.

The width follows from the first synthesis at 56% starting utilization: 1,882 sites (101.628 um of core) and a die of 103.788 x 138.240 um (14,347.7 um2), 56.0% by the floorplan's figures. The project's own check reads 56.5%, because it takes the cells' area from their LEF sizes and the core as the box around the rows and SRAMs, and holds it to 56% within one point. Pins stay on the spine edge on M4, on the top's tracks. The grid is that of 1.2, and the static drop at floorplan, with each SRAM charged its largest 1.2 Liberty power and 2 mW on top and the logic at 1.2's power scaled by cell area (43.95 mW in all), is 0.334% on VDD and 0.289% on VSS against 0.5% (``make ir-floorplan-bank-deep``).

Top floorplan
~~~~~~~~~~~~~

The arrangement is 1.2's with the taller and wider 3.0 banks: channels of at most 12 um, the 50 um spine, lanes entering at the mouths of the north, middle and south channels, the PLL with its keep-out and rail, the bump grid at 1.2's pitch and spare islands by the 1.2 rules. The die is 281.580 x 312.432 um (87,974 um2, aspect ratio 1.11 against 1.3). The east banks' origin snaps to the M4 grid and the die ends 12 um past the snapped east bank.

RTL freeze of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The 3.0 RTL is frozen at the sources of deep/rtl.patch as placed, routed and signed off in runs/deep.rst. Both levels signed off with their first layouts, the loop has +107.1 ps on the final bank, and both detailed routes ended with no violation, so the runs called for no further RTL change. The result select still draws some upper-half window registers east of the east window column, and moving the word select into the channel would relieve that column's pin edge, but the route closed without it and it was not made. Any later 3.0 RTL change needs a reason from a report, a review or a failing test.

After the freeze the RTL stayed as it was. The clock tree of the bank changed: each SRAM's clock gates hang on a branch buffer of their own, and a branch longer than 120 um (``sram_branch_length``) gets its buffer at the midpoint between the tapped buffer and the gates, because the gates of window SRAMs 2 to 4 stood up to 213 um from the root buffer at the bank's south-east corner and saw 161.3 ps of clock slew at SS. Every clock pin of both levels is then at most 99.7 ps, under the 125 ps (a tenth of the period) set for 3.0. Three placement attempts on the congestion behind the east window column did not reach 2% of the die over 100%, so the placement stayed as frozen (runs/deep.rst, section Closure after the freeze). The sources took fixes/rtl.patch with the 1.3 sources later, and both levels were laid out again by the same flow (runs/respin.rst, runs/report_hold.rst). The bank's M5 straps then moved 2.2 um east (``m5_strap_offset`` of 2.5 um), because the channel's rows end at the east column's halo 4.8 um past the last strap with rails under it, and the east rows 3.9 um past theirs, and a clock buffer at such an end drew 0.566% of drop through the rails alone. With the offset every row start and end lies within 2.5 um of a strap pair, and the count of straps is unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
     - at freeze
   * - ``rob_bank``
     - 103.788 x 138.240 um (core 101.628 x 136.080 um, 1,882 sites by 504 rows, margins of 1.08 um)
     - 14,347.65 um2
     - 56.0% starting utilization (first synthesis 4,659.8 um2 of cells and 3,089.9 um2 of SRAMs over 13,829.5 um2 of core)
   * - ``rob_top``
     - 281.580 x 312.432 um
     - 87,974.60 um2
     - aspect ratio 1.11

Release 1.4: power at sustained load
------------------------------------

Every earlier release takes its power and its drop over the whole workload run, most of which is bring-up, isolated records and drain. Only the run's steady window (4,000 cycles at four records per cycle, between the bench's ``steady_start_ns`` and ``steady_end_ns``) carries sustained traffic, so the released figures are averages well below the block under load. Release 1.4 is the full-size product as a drop-in replacement for 1.3: the same function, outline, pins and bump map, with ``ID`` 0x524F4204, its power measured and its drop judged over the steady window. The power that its design controls is at least 20% below 1.3's at each level. The sources are 1.3's patched copy with a further RTL patch (low_power/rtl.patch), and the bench is 1.3's patched bench with a patch that changes only the expected ``ID`` (low_power/bench.patch), both applied by ``make low-power-source``. It is built by the whole flow from synthesis on the 1.2 floorplans into build/low_power. The sign-off configurations are ``rob_bank_low_power`` and ``rob_top_low_power``, on the 1.4 limits, and the modules keep their names. Releases 1.0 to 1.3, 2.0, 2.1, 3.0 and both trials stay frozen.

Measurement
~~~~~~~~~~~

Sign-off's power of 1.4 is the workload run over its steady window, in ``func`` at TT, with 2 mW charged to each SRAM on top of its Liberty power. The charge is the project's margin over the requirements' basis of 2 mW per SRAM, kept for the drop. The 1.4 limits hold the window, corner, mode and charge, and no 1.4 configuration sets them. The controlled power is ``power_mw`` less the fixed charges: 14 mW in a bank (seven SRAMs) and 67 mW at the top (the banks' 56 mW, the queue SRAMs' 8 mW and the PLL's 3 mW).

The baseline is the same measurement of the 1.3 layouts of commit 2a4efda, the metal revision of 1.2: the bank first, then the top on that steady-window bank run, so that each bank counts with its sustained power (configurations ``rob_bank_duplicate_ack_sustained`` and ``rob_top_duplicate_ack_sustained``, run for power, drop and the GDS check that ties the bank's run to its layout). The 3.0 layouts are measured the same way. The record is runs/low_power.rst.

.. list-table::
   :header-rows: 1

   * - level
     - 1.3 over the whole run
     - 1.3 over the steady window
     - controlled
     - goal of 1.4 (80%)
   * - ``rob_bank``
     - 27.82 mW
     - 51.05 mW
     - 37.05 mW
     - 29.64 mW (``power_mw`` at most 43.64)
   * - ``rob_top``
     - 128.0 mW
     - 225.58 mW
     - 158.58 mW
     - 126.86 mW (``power_mw`` at most 193.86)

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The kit's Liberty charges 1.345 pJ on each edge of a clocked SRAM port, 2.152 mW for a port clocked in every cycle. In the steady window each 1.3 bank takes one record a cycle, and for each record it reads all seven SRAMs, writes all four window SRAMs and both path SRAMs, and writes the context SRAM on 0.069 of them: 13.07 port cycles, 28.1 mW of the bank's 37.05 mW of controlled power. The bank's registers, clock and logic take the other 9 mW, and the top's own cells about 5.5 mW of its 158.6 mW, so the changes are made in the bank's SRAM ports and the top changes only its ``ID``.

.. list-table::
   :header-rows: 1

   * - change
     - port cycles per record, 1.3
     - 1.4 on the workload
     - 1.4 spread over 128 rows
     - saving on the workload
   * - a window SRAM written only when its word changes
     - 4 writes
     - 1.015
     - 1.000
     - 6.4 mW
   * - a path SRAM written only when its word changes
     - 2 writes
     - 1.000
     - 1.000
     - 2.2 mW
   * - reads skipped where one of the three operations ahead forwards the row
     - 7 reads
     - 2.98
     - 7
     - 8.7 mW

The window SRAM k is written for the word of a newly set bit, each word whose delivered bits are cleared as the head passes, all four words on ``open`` and all four for each row of the row clear after reset. The enables come from the bit index registered at R1, the test of whether the bit was already set, and four flags of the first-zero unit made from whole-word reductions beside its search, so they end at the enable registers and add nothing to the X loop. A path SRAM is written for the path that advances, ``set_path`` of a path in its word, ``open`` and the row clear. The context SRAM was already written only on a head advance, ``open`` and ``close``.

A read is skipped when the operation one, two or three ahead has the same row, because the newest row then comes from the W register (one ahead), the write copy (two ahead) or the copy held for the read that met its write (three ahead). The compares are made when the operation enters R0, so the read enable is a register. A skipped read leaves the R1 data unused, since the forward selects take every consumer of it. Its gain depends on the traffic: 57% of reads on the locked workload, whose aligned traffic gives each bank four rows, none on records spread over a bank's 128 rows, and nearly all reads for one connection alone. Its share is reported apart, and the 20% must hold without it.

No register clock gating is added for the steady window, because every stage holds an operation in every cycle there, so a gate would never close. A gate group that a run with idle cycles justifies must load on every kind of operation in its stage (record, command and report) and on the row clear, because the row clear writes through the write copy and a report takes its state from R1.

Bounds of the power bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The power bench (checks/low_power/power_tb.sv) drives one bank at its ports and counts the clocked cycles of each SRAM port per operation. Reads must equal the rule, and writes lie between the number of words whose content changed and the rule.

.. list-table::
   :header-rows: 1

   * - operation
     - reads of each SRAM
     - window words written
     - path words written
     - context written
   * - record, command or report whose row is not among the three operations ahead
     - 1
     - see below
     - see below
     - see below
   * - the same with the row among the three ahead
     - 0
     - see below
     - see below
     - see below
   * - record that sets a new bit
     -
     - the bit's word and each word the head passes
     - 1 where its path advances
     - 1 where the head advances
   * - duplicate, out of window, dropped, path duplicate or gap
     -
     - 0
     - 0
     - 0
   * - ``open`` of a closed connection
     -
     - 4
     - 2
     - 1
   * - ``open`` of an open connection, ``close`` of a closed one
     -
     - 0
     - 0
     - 0
   * - ``close`` of an open connection
     -
     - 0
     - 0
     - 1
   * - ``set_path``
     -
     - 0
     - 1
     - 0
   * - ``read_window``, ``read_path``, ``read_context``, ``read_counter``, report
     -
     - 0
     - 0
     - 0
   * - row clear after reset
     - 0
     - 4 in each of the 128 rows
     - 2 in each row
     - 1 in each row

Per record this gives 5.07 port cycles on traffic like the locked workload's (four rows in random order), 9.09 on four rows in strict rotation, which meet exactly four apart, and 10.0 on records spread over 128 rows in order, each of which advances its head and writes the context. Release 1.3 gives 13.07 to 14.0 on the same runs.

Grid
~~~~

The drop limits (0.5% in the bank, 1.5% on the top's grid, 2% summed, 1.5% on the PLL rail) are judged at the sustained-load power. At that load the 1.3 top reads 1.99% on VDD and 1.88% on VSS, and the summed drop 2.30%. The 1.4 grid is sized for the sustained power with no read skipped, about 42.5 mW a bank and 191 mW at the top, because traffic spread over many rows gets no skip. The bank's grid is kept: at floorplan, with each SRAM charged the most that one 1.3 SRAM drew in the steady window and 2 mW on top (53.2 mW in all), it reads 0.23% (``make ir-floorplan-bank-low-power``). At the top the 1.2 grid read 1.79% at floorplan. Its M8 and M9 straps are already the widest that the deck takes (2 and 4 um), so their pitches close to the least that keeps 1 um between the nets: M8 from 8 to 6 um and M9 from 12 to 10 um. The drop at floorplan is then 1.12% on VDD and 1.09% on VSS (``make ir-floorplan-top-low-power``), with the 1.3 bumps and bump map. The M7 straps stay 0.544 um wide, since a wider M7 takes tracks from the top's highest signal layer.

Timing
~~~~~~

Every 1.3 timing target holds: setup at SS and hold at FF in both modes, the port budgets and clock-path slew at most 125 ps. The write enables and the read skip add logic ahead of the SRAM pins. Placed at SS with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, the 1.4 bank has +67.8 ps against +57.5 ps for the 1.2 bank, whose placement the 1.3 layouts of commit 2a4efda had, and its worst path is the X loop's, from ``x_from_result`` to the event base. The new paths keep more than 120 ps (``make placed-paths-bank-low-power``).

.. list-table::
   :header-rows: 1

   * - ends at placement, SS
     - 1.3 (1.2 placement)
     - 1.4
   * - window write enables
     - +517.1 ps
     - +121.2 ps
   * - path write enables
     - +309.4 ps
     - +240.7 ps
   * - read enable (``r0_valid`` in 1.3, ``r0_read`` in 1.4)
     - +286.6 ps
     - +121.2 ps
   * - X loop
     - +62.1 ps
     - +73.6 ps
   * - bank
     - +57.5 ps
     - +67.8 ps

Sizes
~~~~~

The first synthesis of the 1.4 bank gives 21,171 cells and 5,457 flops, against 20,767 and 5,452 for 1.3's sources, and the top 7,271 cells and 1,980 flops. With the 34 spare flops the bank's 5,491 scan flops stand on 16 chains of 343 or 344, so the chain settings and scan ports of 1.2 hold: 16 chains a bank and 75 scan ports at the top. The first synthesis fills the 1.2 core (9,038.8 um2) to 56.1% by the floorplan check's count and 57.4% by the utilization check's, which judges the 1.0 freeze netlist at 56.2% as for 1.2 and 1.3, because the outline was fixed for it. The placed bank fills 64.4%. The cell ceilings of the limits, 44,000 and 28,000, hold these with room.

RTL freeze of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.4 RTL is frozen at the sources of low_power/rtl.patch as committed in 517a76b, placed, routed and signed off in runs/low_power.rst. Both levels signed off with their first layouts, the controlled power is 76.8% of 1.3's in the bank and 78.3% at the top without the read skip's share, every drop is within its limit at sustained load, and the four bank survivors of sign-off's mutant draw are caught by the power bench and the counters' deposit testbench, and the top's new survivor changes nothing at the ports, so the reports called for no further RTL change. Coverage is judged from this pass on. Any later 1.4 RTL change needs a reason from a report, a review or a failing test. The one since is fixes/rtl.patch, which 1.4 takes with the 1.3 sources, for two faults that a port bench shows (runs/respin.rst).

.. list-table::
   :header-rows: 1

   * - level
     - die
     - at freeze
   * - ``rob_bank``
     - 90.828 x 104.220 um, 9,466.1 um2 (1.2's)
     - first synthesis 21,171 cells, 5,457 flops; 56.2% start for the 1.0 freeze netlist
   * - ``rob_top``
     - 255.656 x 244.380 um, 62,477.2 um2 (1.3's)
     - first synthesis 7,271 cells, 1,980 flops; aspect ratio 1.05

