Zeya-TMU specification
======================

Zeya-TMU is the posted-receive tag-matching unit of one port of a four-port HPC NIC. Firmware posts receives on the post stream. The receive path of the NIC presents the match key of every arriving message on the header stream, and the unit answers each header with one completion. The completion carries the descriptor of the oldest posted receive that matches, or a no-match flag so that firmware can put the message on its unexpected list.

The unit is built in ASAP7 at 850 MHz in two levels. A hardened match tile is placed eight times, and the top level holds everything else. What you see at the ports and registers is defined in *Zeya-TMU interface*. This document describes how the unit is built to behave that way.

Data flow
---------

A post is accepted on the west edge and stamped with the next value of a 64-bit sequence counter. The steering unit reserves a free entry for it in one tile and issues it to that tile on the post lane of the command bus. Its descriptor is written into the descriptor store at the index ``{tile, entry}``.

A header is accepted on the west edge and broadcast to all eight tiles on the header lane. Each tile compares the key with every valid entry, selects its oldest match and returns the sequence number of that entry. The reduction tree in the spine grants the smallest sequence number. The steering unit then sends a retire to the winning tile on the retire lane, and the descriptor is read and sent on the east edge as a completion.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``tmu_tile``
     - tile
     - Command register, ``TILE_ENTRIES`` CAM entries, oldest-match select, result register and the root clock gate of the tile
   * - ``tmu_cam_entry``
     - tile
     - Key, flags, sequence number and valid bit of one entry, with its masked compare and its own clock gate
   * - ``tmu_oldest_select``
     - tile
     - Age matrix over the entries, the oldest-match select and a one-hot read of the winner's sequence number
   * - ``tmu_top``
     - top
     - Core reset synchronizer and the instances of every other unit
   * - ``tmu_post_in``, ``tmu_header_in``
     - top
     - Port registers (skid buffers) of the two input streams
   * - ``tmu_steer``, ``tmu_lowest_free``
     - top
     - Sequence counter, hash, entry allocation with its search for the lowest free entry, free-entry maps and reservations, the three command lanes, the header loop counter and the completion credit
   * - ``tmu_min_tree``
     - top
     - Pipelined eight-way minimum over the tile results, and the grant
   * - ``tmu_desc_store``
     - top
     - Four SRAM wrappers, read and write arbitration, BIST multiplexers
   * - ``tmu_sram_256x64``
     - top
     - Wrapper of one ``fakeram_256x64`` macro
   * - ``tmu_complete``
     - top
     - Completion assembly and the two-slot output buffer
   * - ``tmu_control``
     - top
     - Holds the AXI4-Lite slave, the register file, the TAP, the MBIST engine and the clock divider
   * - ``tmu_axil_slave``, ``tmu_regs``
     - top
     - AXI4-Lite protocol engine on ``axil_clk`` and the register file on ``clk``
   * - ``tmu_tap``, ``tmu_mbist``
     - top
     - JTAG TAP on ``tck``, and the drain, flush and March C- sequencer on ``clk``
   * - ``tmu_clock_div``
     - top
     - AXI reset synchronizer, divider register, ``s_axil_phase`` register and the gate that makes ``axil_clk``
   * - ``tmu_clock_gate``
     - both
     - Clock gate wrapper (``ICGx1_ASAP7_75t_R``, which the flow sizes up as described in the section "Clock structure")
   * - ``tmu_sync``, ``tmu_reset_sync``
     - top
     - Two-flop synchronizer and reset synchronizer

The tile depth ``TILE_ENTRIES`` may lie between 32 and 48, and it is set to 48, the value whose synthesized tile comes nearest to 23,000 cells (see the section "Derived sizes"). Shared constants are kept in the package ``tmu_pkg``.

Formats
-------

A match key is 62 bits wide and holds the context (16 bits), the source (16 bits) and the tag (30 bits). A post (192 bits) holds the key, the any-source and any-tag flags and the 128-bit descriptor. A header (96 bits) holds the key and a 34-bit message handle that comes back in the completion. A completion (176 bits) holds a 128-bit payload, the message handle, the matched flag and the descriptor index. The payload is the descriptor, or the key of the header when nothing matched.

Bit positions, reserved bits and their values are given in the section "Formats" of *Zeya-TMU interface*. The matching rule is given in its section "Matching", and the choice of tile in its section "Placement of receives".

Ordering
--------

The command bus has three lanes (post, header and retire), and each lane can carry one command in every cycle. Every accepted post and header is issued on the cycle after it is accepted, so no command waits behind another. A tile applies the commands of one cycle in the order retire, header, post, and a flush comes before a post in the same cycle.

Commands therefore reach every tile in the order in which the ports accepted them. A post that is accepted in the same cycle as a header is ordered after that header. A header sees exactly the posts accepted before it and never matches an entry that is retired in its own cycle. A retire reaches its tile before any later post that reuses the entry.

The sequence counter is 64 bits wide and does not wrap within the life of the part, because at most 384 entries are live and the post rate cannot exceed the match rate for long. Sequence numbers are compared as plain unsigned numbers. Posts reach a tile in sequence order, so each tile finds its oldest match with an age matrix, which records for every pair of entries which one was posted first. A pipelined minimum over 64-bit sequence numbers needs two 64-bit compares per stage. In a trial mapping at 40 entries it missed the 1.176 ns period by about 250 ps at SS, while the age matrix met it with fewer cells (run "Oldest-match select in the tile"). Only the tree across the tiles compares sequence numbers.

A post whose home tile is full goes to the next tile that has a free entry, with tile 7 followed by tile 0. The entry is reserved when the port accepts the post, so an accepted post never waits for an entry and never blocks the headers behind it. Placement changes only the descriptor index, never which receive matches.

One header is in flight at a time. ``hdr_ready`` is raised only when the loop can take a header and the completion buffer has a free slot for its completion, counting the completions held and the header in flight. The retire and the descriptor read happen only for a header that already owns a slot, so a completion is never lost to back-pressure. Every condition that lowers a ready output is listed in the section "Ready conditions" of *Zeya-TMU interface*.

The ordering rules were model-checked in Murphi (``make model``) before the steering and tile RTL was written. There are two models at two tiles of two entries, one of the messages and one of the pipeline cycle by cycle. Both check the oldest match, descriptor data, header order, entry ownership and freedom from deadlock, and both pass. Every rule also has a broken variant that gives a counterexample, and the bench repeats each counterexample as a directed case. The models reduce the key to one context and one tag, so only the source and the any-source flag decide the match. The pipeline model leaves the flush and the MBIST drain to the message model. The models fixed these decisions:

- A post accepted at the same edge as a header is ordered after it.
- The earliest reuse of a matched entry meets its retire in the same tile cycle, and the order retire before post keeps it.
- ``post_ready`` is a register loaded from the free count that is left after the reservations and releases of its own edge. That is how it falls one cycle before the entries run out.
- The completion credit counts held completions and headers in flight, and a completion taken in the same cycle frees its slot only at the next edge.
- A flush is sent to the tiles only after the ports, the command lanes, the header loop and the completion buffer are empty.

Header loop
-----------

The loop from header acceptance to grant takes at most 11 cycles, port registers included, and one header can be accepted every 11 cycles (77 million matches per second). The broadcast and the reduction cannot be pipelined away, so the loop sets the placement of the tiles along the spine. Edge n is the edge at which the header is accepted, and cycle k is the clock cycle that follows edge n + k.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register that holds the header's state
     - Place
   * - 0
     - Header port register
     - West end of the spine
   * - 1
     - Steering command register, which drives the header lane of every tile
     - Spine centre
   * - 2
     - Tile command register
     - Spine-facing edge of every tile
   * - 3
     - Match vector
     - Tile
   * - 4
     - Oldest-match select (age matrix) with the winner's sequence number and index
     - Tile
   * - 5
     - Select result, carried one stage
     - Tile
   * - 6
     - Tile result register
     - Spine-facing edge of every tile
   * - 7
     - Tree level 1, the north and south tile of each column
     - Spine, at each column
   * - 8
     - Grant register (tree levels 2 and 3)
     - Spine centre
   * - 9
     - Retire lane and descriptor read address
     - Spine centre
   * - 10
     - Descriptor read data (the macros read at edge n + 10)
     - East end of the spine

The completion enters the completion buffer at edge n + 11. ``hdr_ready`` is low at edges n + 1 to n + 10, so the next header can be accepted at edge n + 11.

A post accepted at edge p is issued on the post lane in cycle 1 after it. Its descriptor address and data are registered in cycle 2, and the macro writes it at edge p + 3. The descriptor store is single-ported and the grant read owns the port at edge n + 10, so ``post_ready`` is low at edge n + 7 of every header. A post's descriptor is always written before any later header can reach its entry.

Memories
--------

The descriptor store holds four ``fakeram_256x64`` macros in two banks of two, 512 entries of 128 bits in all. The bank is ``tile[2]`` and the macro address is ``{tile[1:0], entry[5:0]}``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bank
     - Descriptor bits
   * - 0
     - 0
     - 63:0
   * - 1
     - 0
     - 127:64
   * - 2
     - 1
     - 63:0
   * - 3
     - 1
     - 127:64

The macro has a typical timing view only, so its paths carry a 10% derate, and every figure that rests on them is an estimate. The model shipped with the kit ORs a write into the old word. Simulation therefore uses a behavioural model of the project that replaces the word. Each macro counts as 3 mW in power and IR analysis. Read data is used only in the cycle after the read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - Port ``clk``
     - 1.176 ns (850 MHz), 10 ns in shift
     - Tiles and most of the top
   * - ``axil_clk``
     - ``clk`` through the gate of ``tmu_clock_div``
     - 2.352 ns (425 MHz)
     - AXI4-Lite protocol engine
   * - ``tck``
     - Port ``jtag_tck``
     - 40 ns (25 MHz), asynchronous
     - TAP

``axil_clk`` is ``clk`` gated by the divider register, and it is defined on the output of that gate. Paths between ``clk`` and ``axil_clk`` are timed, not synchronized. The divider and the ``s_axil_phase`` register are reset by the AXI4-Lite reset, never by the core reset, so the AXI engine keeps its clock while the core is in reset. The AXI4-Lite reset is synchronized on ``axil_clk`` itself, and every AXI4-Lite output comes from an ``axil_clk`` register, so that no output path is launched by a ``clk`` edge that falls between two ``axil_clk`` edges. Such a path would have only the 201 ps of ``s_axil_phase`` to the pin (see the section "Timing budgets"). During the AXI4-Lite reset the gate is held open, so ``axil_clk`` pulses at every ``clk`` edge and the synchronous reset of the engine takes effect. The release of that reset is then launched and captured one ``clk`` period apart, so the constraints time every path between the engine's registers over one ``clk`` period in every mode but shift.

The register file stays in the ``clk`` domain. The AXI engine presents each request for one ``clk`` cycle, the one that ends with a rising edge of ``axil_clk``, and the register file holds the response until the engine takes it. Every access therefore acts once. ``s_axil_phase`` is a ``clk`` register at its pin that is high in the cycle that ends with a rising edge of ``axil_clk``, so that the register master of the NIC can align to it.

``tck`` crosses to ``clk`` only through two-flop synchronizers, for the MBIST start bit, the TAP reset level and the done bit on the way back. ``test_mode`` is a TAP bit that changes only while the core and AXI4-Lite resets are asserted, so it is used without a synchronizer and case analysis holds it at that bit's output pin.

Resets
------

Each domain has its own reset. ``rst_n`` (core) is synchronized on ``clk`` and ``s_axil_aresetn`` (AXI4-Lite) on ``axil_clk``, and every flop that they reset has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The TAP is not scanned, and its flops take ``jtag_trst_n`` as an asynchronous reset because IEEE 1149.1 allows TCK to stop while TRST is asserted.

Every clock gate is held open while the synchronized reset of its domain or a flush is asserted. The reset synchronizers and the gate enables run on the ungated clock, so a synchronous reset reaches every flop even in an idle unit with full tiles. Each ready output is forced low by the synchronized reset of the logic behind its port, so no port accepts a transfer in any cycle of a reset. The core's reset passes six more flops after its synchronizer, and the AXI4-Lite slave reads the synchronizer's output and all six. It takes a request only while none of them holds a reset, so every request that it takes is answered before the register file enters reset, and no ready is high at an ``axil_clk`` edge inside the reset. What each reset does alone is given in the section "Resets" of *Zeya-TMU interface*.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - What runs
   * - func
     - 1.176 ns
     - 0
     - 0
     - Traffic, AXI4-Lite and TAP
   * - shift
     - 10 ns
     - 1
     - 1
     - 72 chains shift on ``clk``, every clock gate is open, and the AXI engine is clocked by ``clk``
   * - capture
     - 1.176 ns
     - 1
     - 0
     - Launch and capture pulses, clock gates working, divider running
   * - mbist
     - 1.176 ns
     - 0
     - 0
     - March C- on the four macros through the BIST multiplexers

The test enable of the divider's clock gate (``test_mode & scan_en``) holds that gate open in shift, so ``axil_clk`` then pulses at every ``clk`` edge and every scan flop shifts on ``clk``. In capture the engine keeps ``axil_clk`` and its 2.352 ns paths. ``scan_en`` is timed as a live input at shift speed, because it changes only while the clocks are stopped and capture is launch-on-capture. The tile has the modes func, shift and capture, since it holds no memory.

Test
----

Scan
~~~~

Every flop is a scan flop except those of the TAP (which include ``test_mode`` and the ``tck`` side of each crossing) and the first stage of each synchronizer. There are 72 chains. Each tile has nine, and each chain at the top is a segment of top flops followed by one tile chain, so the chains stay balanced to within a few flops whatever the number of top flops. The longest chain must lie within 3% of the mean.

A ``DLLx1_ASAP7_75t_R`` lockup latch is placed wherever a chain crosses a tile boundary or a clock domain. Chains are ordered by placement and stitched by the flow's own script, because the stock DFT commands do not fit ASAP7 and add no lockup latches. No chain ends on a synchronizer stage. The flow writes a chain report after stitching, and ``make chains`` writes the chain definitions of both levels in STIL from their final databases.

Capture
~~~~~~~

Capture is launch-on-capture with two ``clk`` pulses 1.176 ns apart. Because the AXI4-Lite engine takes only every second ``clk`` edge, its patterns use three pulses, with the divider loaded so that ``axil_clk`` passes the first and the third. The pulses and the loaded cells are given in the sections "Capture" and "Capture of the AXI4-Lite engine" of *Zeya-TMU interface*.

TAP and MBIST
~~~~~~~~~~~~~

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register and carries IDCODE, BYPASS, SCAN, MBIST_CTRL and MBIST_STATUS. Codes, data registers and the run procedure are given in the sections "TAP", "MBIST" and "Test mode" of *Zeya-TMU interface*.

The MBIST engine runs March C- on all four macros at once at 850 MHz. A run starts only on a 0 to 1 change of the synchronized start bit, measured against a copy that follows that bit at every ``clk`` edge. The clearing of the start bit by a TAP reset therefore never starts a run, and neither does any reset. A run holds both input ports not ready, drains the unit and flushes every tile as a flush does, and then hands the macros to the engine.

A TAP reset before the flush only cancels the run and releases the ports. After the flush it stops the March test and releases the macros and the ports, and the register file and its events are kept. A core reset aborts a run in any phase and clears done, and the result bits keep their values until the next run starts. When a flush or a run ends while the other waits, the sequencer goes straight to the drain of the waiting one, so the ports stay held. Only the done bit crosses to ``tck`` through a synchronizer. The result bits are stable before done rises and are read as data qualified by it, which also covers the two TCK edges in which the TAP still shows done after a core reset. The run as seen at the ports is described in the section "MBIST" of *Zeya-TMU interface*.

Levels and floorplan
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routing layers
     - Planned cells
     - Utilization
   * - ``tmu_tile``
     - 8 copies
     - M1 to M6
     - 23,000
     - 58%
   * - ``tmu_top``
     - once
     - M1 to M7, supply to M9
     - 16,000 of its own
     - Set by the macros

The tile is square. Every tile pin lies on the edge that faces the spine, with the clock pin at the middle of that edge. The top decodes the post and retire valid of each tile, and the rest of the command bus is shared by all eight.

.. list-table:: Tile ports
   :header-rows: 1

   * - Group
     - Ports
   * - Clock, reset and test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
   * - Post lane
     - ``cmd_post_valid``, ``cmd_post_entry[5:0]``, ``cmd_post_key[61:0]``, ``cmd_post_any_source``, ``cmd_post_any_tag``, ``cmd_post_seq[63:0]``
   * - Header lane
     - ``cmd_hdr_valid``, ``cmd_hdr_key[61:0]``
   * - Retire lane and flush
     - ``cmd_retire_valid``, ``cmd_retire_entry[5:0]``, ``cmd_flush``
   * - Result
     - ``res_valid``, ``res_seq[63:0]``, ``res_entry[5:0]``

The ``rst_n`` of a tile is the synchronized core reset of the top, and the tile registers it once. A header at the tile pins in cycle t gives its result in cycle t + 5.

The spine has 600 ps of each cycle outside the tile, counted from the mean clock arrival, for the command lanes into the tile and for the result out of it. The four command valids (``cmd_post_valid``, ``cmd_hdr_valid``, ``cmd_retire_valid`` and ``cmd_flush``) have 450 ps, because they also open the root clock gate. The gate is clocked at the root of the tile's tree, about 300 ps ahead of the registers at SS, and its enable must settle before that edge. The minimum delay outside is zero for every tile port.

The tiles stand in two rows of four, north and south of a horizontal spine that runs from the west edge to the east edge. Tile i sits in column i mod 4 (counted from the west) and row i / 4 (north row first). Tiles of the north row are placed R0 with their pins on the south edge. Tiles of the south row are mirrored (MX), so that their pins face the spine too. The gap between two tiles of a row is at most 12 um.

The spine holds the input port registers and the steering unit at its west end and centre, the reduction tree along its middle, and the completion logic at its east end. The four macros stand in two back-to-back pairs, one on the spine between tile columns 2 and 3, where the tile edges have no pins, and one at the east end. With all four at the east end, the wires of column 3's tiles crossed them and overflowed global routing (run "Top global-route overflow beside the SRAMs"). A macro is placed R0 (pins facing west) or MY (pins facing east) and is never rotated, because its supply straps are on M4. Its pins (on one edge, M4) face a logic channel that holds its wrapper registers and hold buffers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, within the height of the spine
     - ``hdr_*``, ``post_*``
   * - East, within the height of the spine
     - ``cpl_*``
   * - South
     - ``clk``, ``rst_n``, ``s_axil_*``, ``jtag_*``, ``scan_en``, ``scan_in[71:0]``, ``scan_out[71:0]``

Derived sizes
-------------

The tile is sized by cell class, because an average cell area hides the scan flops of the CAM. An entry holds 129 flops (key, two flags, sequence number and valid bit), so 40 entries hold 5,160 of the tile's 6,300 flops. Each key bit needs one compare cell.

.. list-table::
   :header-rows: 1

   * - Cell class (40 entries)
     - Cells
     - Area per cell
     - Area
   * - Scan flops
     - 6,300
     - 0.36 um2 (``SDFHx1``)
     - 2,268 um2
   * - Compare cells
     - 2,500
     - 0.131 um2 (``XNOR2xp5``)
     - 328 um2
   * - Other cells
     - 14,000
     - 0.062 um2 (two-input gates and buffers)
     - 868 um2
   * - Tile
     - 22,800
     -
     - at least 3,460 um2

At 58% utilization the core needs 5,970 um2, which is a square of 77 um. With a margin of about 1.5 um on each side the tile is 80 um square.

Four columns of 80 um tiles with 10 um gaps and a border of 4 um make the die 4 × 80 + 3 × 10 + 2 × 4 = 358 um wide. Two rows of tiles and a 50 um spine make it 2 × 80 + 50 + 2 × 4 = 218 um high. The spine is high enough for a macro (16.72 by 42 um) with its channel. A 50 um bump pitch then gives 7 by 4 bumps over the die, half VDD and half VSS.

The outline is recomputed from the measured tile. The table below sets the estimates against the first synthesis and placement of both levels (runs "Tile size", "Tile placement" and "Top placement").

.. list-table:: Measured size
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - ``TILE_ENTRIES``
     - 40
     - 48
   * - Tile cells
     - 22,800, planned as 23,000
     - 23,148 at synthesis, 23,388 placed
   * - Tile cell area
     - 3,460 um2
     - 4,657 um2 placed
   * - Tile core side
     - 77 um
     - 89.0 um
   * - Tile side
     - 80 um
     - 92.3 um
   * - Top cells of its own
     - 16,000
     - 15,105 at synthesis, 17,177 placed
   * - Die
     - 358 by 218 um
     - 407.4 by 243.0 um
   * - Bumps
     - 28
     - 40 (8 by 5)

Clock structure
---------------

The ``clk`` pin sits on the south edge at the end of the central gap, between columns 1 and 2. Its trunk runs north through that gap to the spine centre and branches east and west along the spine to each column, then north and south to the clock pins of the two tiles. The tree of the top is built to the insertion delay of the tiles.

Two trunks of BUFx12f follow that route from one root buffer above the pin. The tile trunk ends in a tap at each column, halfway between the clock pins of its two tiles. The register trunk ends in a tap beside it, which clocks the column's clock gates directly. Every top clock gate is an ICGx4, and a gate whose registers lie in several columns, or number more than 64, is copied with the same enable, so that each copy clocks at most 64 registers of one column. Below the gates and taps, each cluster of at most 16 registers or SRAMs within 25 um has its own BUFx12f. A register is thus one gate and one buffer below its tap, and a gate leads its registers by about 100 ps at SS.

The divider's gate is clocked from the centre of the register trunk, ahead of the column taps, because the AXI4-Lite registers lie one gate level below the core registers that launch into them. The gate stands at the middle of its loads, and the delay ahead of each AXI4-Lite gate stands beside it, so that no long wire carries the divided clock, whose delay would not scale between corners as the gates' does.

Gates whose registers are clocked more than 20 ps ahead of the top's mean arrival get a delay buffer ahead of the gate, and then such clusters one ahead of the cluster, round by round. A gate with other gates below it is never delayed, since that would delay every register behind them. Last, the earlier trunk gets delay buffers ahead of its centre until the tiles' mean register arrival (the tile pin plus the tile's own insertion) is within 12 ps of the top's at SS. The registers of the divided clock are balanced against the core registers' mean after that, in a timing run that loads the slow corner alone, because with both corners loaded one corner takes the other's latency up to the divider's gate.

On the routed wires, the ECO's clock round balances the groups again, each group being the registers and SRAMs on one leaf buffer, and the tiles' insertion is the one that their views give for the edge rate that the tile trunk delivers at their clock pins (43 ps at SS). It then sets the offset between the top's registers and the tiles, a 10 ps lead of the top's at SS: where the tiles would need delay, it takes cells off the register trunk's delay chain instead, which gives the same offset with less insertion over the whole unit. The post-route round adjusts the registers at port paths that still miss setup: an output's own delay cells are sized to LVT, and an input's capturing flop takes its LVT twin and its hold buffers other sizes, within the port skew limit and keeping hold at FF. The trim stage first reclocks the AXI4-Lite reset synchronizer's first stage: it takes the register's clock from the net of its own delay chain, and the number of the input's hold buffers, that widen the input's window most at SS and FF, and moves the other hold buffers to the path into the second stage. This takes derated cells off both the capture clock and the data path, because the window is what the derates leave of the budget. The stage then extracts the routed result, times it as sign-off does, and sizes cells on an input's path that still misses setup, on the reclocked input, and on an input into a clock gate's enable (its buffers, a flop's Vt, and the delay cells of the flop's own clock branch). Each size is judged at both corners in every mode, so that no hold repair has to follow.

Inside a tile, the clock gates are ICGx3 and the builder's tree is kept, except its delay chains and its buffers at the root. The port drives the root gate, an ICGx5, directly, and the gate drives the first level of its subtree. The delay chains balance the registers on the root gate's own output against the entry gates' subtrees, and are rebuilt from BUFx2 cut back until those registers are within 10 ps of the mean.

The unit's skew limit is 100 ps at both corners. The tree is built to 80 ps, so that the last ECO keeps a margin, and its targets at SS are these:

.. list-table::
   :header-rows: 1

   * - Register group
     - Insertion
     - Spread
   * - Tile registers, from the tile's clock pin
     - at most 370 ps
     - 40 ps
   * - Top registers
     - the tiles' mean register arrival, within 12 ps
     - 40 ps either side of the mean
   * - AXI4-Lite registers (``axil_clk``)
     - at most 20 ps ahead of the core registers' mean, never after it
     - as the top registers
   * - Whole unit
     - the tiles' pin arrival plus their own insertion
     - 80 ps

Each tile gates its whole tree at the root while no command is in flight, and each entry gates its own flops. Every register group of the top is gated on its own activity as well. ``cpl_ready`` arrives late from outside and reaches no gate enable. The completion buffer's gates open on an enqueue or while a completion is held, and the steering unit's control gate opens while any completion slot is held. ``cpl_ready`` only selects the data of their registers.

.. list-table::
   :header-rows: 1

   * - Register group
     - Clock enabled
   * - Port buffers
     - On a transfer
   * - Steering unit
     - On a command
   * - Reduction tree
     - While a header is in flight
   * - SRAM wrappers
     - On an access. The macros themselves take ``clk`` ungated.
   * - AXI4-Lite engine and register file
     - On a request
   * - MBIST engine
     - During a run

Every gate goes through ``tmu_clock_gate``, whose test enable is ``test_mode & scan_en``. It therefore opens in shift and works as in function during capture, at both corners.

Power structure
---------------

A tile has M1 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps over the whole die, joined to the M6 of every tile, and M8 and M9 meshes fed from bumps on a 50 um pitch over the whole outline, with VDD and VSS alternating. The M9 straps are the unit's supply pins. The M4 supply pins of the macros are joined from the straps above them.

The static drop may be at most 3% per rail at 1.25 times the higher load, which is 2.4% at that load itself. Because the drops of the two levels add, 0.6% is given to the tile and 1.8% to the top.

.. list-table::
   :header-rows: 1

   * - Load
     - Activity
   * - Functional
     - Full tiles and a header every 11 cycles, from the workload run of the testbench
   * - Capture
     - One at-speed capture cycle after a random scan load

The grid is sized for whichever load is higher, at both levels, with the macros counted as in the section "Memories". In the capture load the last flop of the core reset and the flush register must be asserted and the other scan bits random, because either one opens every clock gate of the tiles and the top's gates of reset registers. A purely random load can miss that state. The top's gates of data registers without a reset (the port buffers, the descriptor stage, the grant register, the register file's response and the AXI4-Lite engine) open only on their own transfers, as in function, and ``axil_clk`` pulses in the capture cycle only if the scanned divider bit is 1.

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C and hold at FF, and both are checked at both corners in every mode. The clock uncertainty is 35 ps for setup and 8 ps for hold, and cells and nets carry a 5% derate early and late.

Port budgets count from the mean clock arrival at the registers of the level, so the insertion delay of the tree cancels. At the top these are the top's own registers, as sign-off counts them with the tiles read as views. What is left inside the unit for a path is the period less the budget outside and the setup uncertainty. It covers the input buffer, the wire and the setup of the port register, or the clock-to-output of the port register, the wire and the output buffer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Clock
     - Left inside
   * - ``hdr_*``
     - 530 ps
     - ``clk``
     - 1176 - 530 - 35 = 611 ps
   * - ``post_*``
     - 470 ps
     - ``clk``
     - 1176 - 470 - 35 = 671 ps
   * - ``cpl_*``
     - 590 ps
     - ``clk``
     - 1176 - 590 - 35 = 551 ps
   * - Other ``s_axil_*``
     - 940 ps
     - ``axil_clk``
     - 2352 - 940 - 35 = 1377 ps
   * - ``s_axil_aresetn``, ``s_axil_phase``
     - 940 ps
     - ``clk``
     - 1176 - 940 - 35 = 201 ps
   * - ``jtag_*``
     - 25% of the period
     - ``tck``
     - Not critical
   * - ``scan_*``, ``rst_n``
     - 30% of the period
     - ``clk``
     - Not critical in shift

``s_axil_phase`` is the tightest port. Its 201 ps must cover the clock-to-output of its register and the output buffer, so the register sits at its pin and must be clocked close to the mean arrival, within the window that the clock check of sign-off allows for registers on port paths. The minimum delay outside is zero for every port, so each input path at FF must be longer than the hold time of its port register plus 8 ps.

Threshold voltages
------------------

Synthesis maps to RVT and LVT cells, and timing repair may swap cells on failing paths to LVT. The flow reads no SLVT library. SLVT cells may make up at most 32% of the cells of each level. Their leakage counts in both the idle and the full-load figure.

Idle power
----------

The standard-cell power of an idle unit with full tiles and no traffic may be at most 15% of that at full load. An idle unit clocks little beyond the trunk, because the tiles, the entries and every top register group are gated. Leakage is therefore the larger part of the allowance, and the SLVT share is bounded for that reason.
