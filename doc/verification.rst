Zeya-TMU verification
=====================

The top-level testbench ``tmu_tb`` (``tb/tmu_tb.sv``) drives ``tmu_top`` at its ports only and judges every output against *Zeya-TMU interface*. It is written from that document, not from the RTL. A reference model (``model/tmu_ref_model.sv``, package ``tmu_ref_model``) takes every accepted post and header with the edge at which it was accepted and gives the expected completion of each header, the descriptor index from the placement rules, the discards of a flush, an MBIST run or a core reset, and the register side effects. The bench reads ``TILE_ENTRIES`` from the CONFIG register at the start of every run, so it follows any tile depth.

Running the bench
-----------------

The bench is built once with Verilator and run once for each test. Every run takes ``+test=NAME``, an optional ``+seed=N`` and the clock period ``+period_ns=1.176``. For example:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top tmu_tb rtl/tmu_pkg.sv $(ls rtl/*.sv | grep -v tmu_pkg.sv) \
       model/fakeram_256x64.sv tests/cases/clock_gate_cell_model.v model/tmu_ref_model.sv tb/tmu_tb.sv
   obj_dir/Vtmu_tb +test=workload +period_ns=1.176

The package is listed once and first, because Verilator stops on a package that is read twice (MODDUP), and ``-Wno-fatal`` keeps its lint warnings (timescale, width) from stopping the build. The kit's clock gate cell (``ICGx1_ASAP7_75t_R``) needs a model in a plain RTL build, which ``tests/cases/clock_gate_cell_model.v`` provides. Sign-off supplies its own. Each run prints its progress, stops at the first failed check with ``BENCH FAIL`` and the reason, edge and time, and ends with ``BENCH PASS`` otherwise. ``+trace`` prints every edge, every AXI4-Lite edge and every TCK edge for debugging. A watchdog on the edge count ends a run that hangs.

How the bench works
-------------------

Inputs change at the falling edge of ``clk``, and outputs are sampled a quarter period before the rising edge, so that the bench never races the design. The AXI4-Lite inputs change only in the cycle after an ``axil_clk`` edge, and the AXI4-Lite outputs are judged only at the edges that ``s_axil_phase`` marks. The TAP is driven at 25 MHz with edges that drift against ``clk``, and TMS and TDI change on the falling edge of TCK.

The bench models each reset synchronizer to know when a reset acts. Its core model passes ``rst_n`` through the eight stages of the design, so the core is in reset from edge k + 8 through edge m + 7, where ``rst_n`` is first sampled low at edge k and high again at edge m. The same model gives stages 2 to 8, which the AXI4-Lite slave reads at its own edges. Both models start released, because the design's stages can power up released and then pass the first reset only after eight ``clk`` edges, or two ``axil_clk`` edges for ``s_axil_aresetn``. The AXI4-Lite model samples ``s_axil_aresetn`` at the edges that ``s_axil_phase`` marks. Each group of checks starts four edges after its model's reset has acted, so no output is judged before the first reset has reached the logic behind it, also when a netlist starts from random register values. A model that started in reset would judge the ports while the core might still be running, and ``s_axil_phase`` while the divider is still free.

Checks made at every edge once the first reset has acted:

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``post_ready``
     - Low in reset, at edge n + 7 after a header, while the ports are held, and when every entry holds a receive or is reserved (entries released at n + 10 count as free from n + 11). High in every other cycle.
   * - ``hdr_ready``
     - Low in reset, at edges n + 1 to n + 10, while two completions are held or in flight, and while the ports are held. High in every other cycle.
   * - ``cpl_valid``, ``cpl_data``
     - Low in reset. Once high, stable until taken. Payload, handle, matched flag, descriptor index and reserved bits equal to the model's, in header order. No completion without a header outstanding.
   * - ``s_axil_phase``
     - High during the AXI4-Lite reset and at edge b + 2, low at b + 3, alternating at all other edges (edges as in the section "Resets" of *Zeya-TMU interface*).
   * - AXI4-Lite outputs
     - Readies low in either reset, ``awready`` equal to ``wready`` and high only with both write valids, no ready while a transaction is outstanding, the write taken first when a read waits too, responses stable until taken, no response after an AXI4-Lite reset. Around a core reset, no ready high at an ``axil_clk`` edge at which the core is in reset or after one at which any of stages 2 to 8 held the reset, and no handshake at an edge in the core reset. A request that waits at an idle slave must be chosen at the first ``axil_clk`` edge at which every such stage is released. Every request taken at edge t is answered from edge t + 4, before the core enters reset at edge t + 5 or later, with OKAY and the register's data, or with SLVERR only for a partial strobe, a read-only or an unmapped register.
   * - ``jtag_tdo``
     - Changes only at a falling edge of TCK (or at a TRST edge). Captured values as in the TAP table.

The flush and MBIST hold of the input ports has no fixed start edge, so the bench finds it. After a flush is written or an MBIST start is shifted in, the first edge at which a ready is low with no other condition to explain it starts the hold, and the first edge at which either ready is high ends it. Both readies must be low throughout. The model discards the held receives at the end of the hold, except for an MBIST run that a TAP reset cancelled while a completion was still waiting. Register reads whose sampling edge is not fixed relative to a discard, a release or a count are checked against the range of values that *Zeya-TMU interface* allows. The counters are checked by conservation, because every read value is added to a sum that must equal the completions counted since the core reset whenever a read falls in a quiet period.

Runs
----

All runs together take about 6 s on the RTL with Verilator, the six runs of the fault bench (see below) about 5 s more, and the 24 runs of the power-up bench about 3 s more. The longest run takes about 1.3 s.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding
   * - ``+test=workload``
     - All ``8 * TILE_ENTRIES`` entries filled, then a header offered at every edge, completions always taken and posts refilling every freed entry, for about 3,200 edges. Prints ``FIGURE header_interval_cycles``, the mean interval between headers accepted with full tiles, which must not exceed 11. Its activity is the one used for power.
     - R1
   * - ``+test=match``
     - Specific, any-source and any-tag posts spread over all tiles. A post and a matching header accepted at the same edge (at least 20 times), where the header must not see the post, with posts at every edge and headers at full rate. All entries but one filled with posts whose home tile is 7, then posts and headers at every edge, so that placement wraps to tile 0. Age order inside every tile (see below). The counterexamples of the protocol model check, each replayed from an empty unit (see below).
     - R1, R5
   * - ``+test=age_pairs``
     - Every ordered pair of entries in tile 0 decides the oldest match of one header, ``TILE_ENTRIES * (TILE_ENTRIES - 1)`` headers in all (2,256 at 48 entries), with a witness in another tile where the two entry numbers alone would hide a wrong select (see below). About 25,000 edges.
     -
   * - ``+test=backpressure``
     - ``cpl_ready`` held low for 200 cycles under header traffic three times, then random back-pressure with full and partly full tiles. Every header gets one completion in order, and no more than two headers are accepted while completions wait.
     - R2
   * - ``+test=registers``
     - Constant registers, reset values, SLVERR for unmapped offsets, read-only registers and partial strobes with no side effect, a read and a write waiting at the same edge, exact counts then zero after the clearing read, counters read under traffic with back-pressure on the responses, EVENTS.FLUSH_DISCARD set and cleared bit by bit, a flush of full idle tiles followed by a header for every flushed receive, none of which may match, a flush with no receives, and a flush under traffic with a completion waiting on ``cpl_ready``.
     - R3, R4
   * - ``+test=resets``
     - A core reset of full idle tiles followed by a header for every receive from before it, none of which may match. One-cycle core resets with ``rst_n`` sampled low from seven edges before a matching header is taken to eleven edges after it, with the receive in each tile in turn. The core thus enters reset at every edge from the one after the header to eight edges after its completion is due, and a header taken while the reset is on its way is discarded with its receive. Core resets in mid-traffic at six offsets from an AXI4-Lite read, with transfers offered on every port through each reset and at its first edge after, and requests queued during the reset. The reset sweep described below. AXI4-Lite resets in mid-request with counter reads that check the request acted at most once. ``rst_n`` held low while ``s_axil_aresetn`` is released, so that reads wait for the core. Both resets together, then TRST and a TMS reset alone in mid-traffic, each followed by a scan from the first TCK.
     - R3, R4, R6, R7, R8
   * - ``+test=tap``
     - IDCODE after Test-Logic-Reset and by instruction, the 4'b0001 capture of every IR scan, BYPASS and every unused code as a 1-bit bypass, IR and DR scans that go from Capture straight to Exit1 and pass through Pause-IR, Pause-DR and both Exit2 exits, with the captured and shifted data checked, an IR scan with no shift that loads IDCODE, MBIST_CTRL capture, TAP scans under traffic, SCAN entered under the core and AXI4-Lite resets with STATUS bit 18 set, and test mode left by TRST and by a TMS reset, followed by all three resets and checked traffic.
     - R14
   * - ``+test=mbist``
     - A run with full idle tiles that sets EVENTS.MBIST_DISCARD, followed by a header for every discarded receive, none of which may match. No second run after the status read, after a TRST with the start bit set (receives kept) and after a core reset, which leaves done and fail low. A run started under saturating traffic with full tiles. Three runs with the status polled as the TCK phase is swept against ``clk``.
     - R4, R9, R10, R11, R12, S1
   * - ``+test=mbist_abort``
     - TRST during the drain with a completion waiting on ``cpl_ready``, which must lose no completion and no receive. TRST with TCK stopped during the March test, then an IR scan from the first TCK, with EVENTS.MBIST_DISCARD kept and done low. A core reset during a run. Four chains of operations that hand the ports over (see below).
     - R8, R10, R12, S2
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Sixteen blocks of random rates, key styles, any flags, completion and response back-pressure, register accesses with random strobes, flushes and long ``cpl_ready`` stalls, all against the model.
     -

Reset sweep in ``+test=resets``
-------------------------------

The sweep offers three requests to the idle slave in turn, a write of 3 to EVENTS, a write of 1 to CONTROL.FLUSH and a read of ID. Each is offered with a core reset of one ``clk`` cycle and again with one of three cycles, with ``rst_n`` first sampled low at every offset from 13 edges before to 2 edges after the ``axil_clk`` edge at which the slave first sees the request, 96 trials in all. The reset has then passed through every stage before that edge, holds the request back, or follows the choice, and the run fails if either pulse width misses one of the three cases. For every trial the bench works out from the stages the edge at which the slave must choose the request, and checks the following.

- The handshake falls exactly two edges after that choice. A request that the reset held back is chosen at the first ``axil_clk`` edge at which stages 2 to 8 are all released.
- The response is OKAY and comes four edges after the handshake. A request taken ahead of the reset is answered before the core enters reset.
- The read of ID returns ``32'h7A3C_0100``.
- The flush holds the ports by edge t + 4 of its handshake at edge t, also when the reset follows one edge later, and CONTROL.FLUSH reads 0 once the flush or the reset has ended it.

The write of EVENTS has no effect to read back, because the reset clears EVENTS whether it comes before or after the write.

Chains in ``+test=mbist_abort``
-------------------------------

Posts and a header are offered once the ports are held by the first operation of each chain. The chains are a flush written during an MBIST run, a start written during a flush that waits for a completion, a second start written during a run, and a TRST that cancels a run in its drain while a flush waits behind it. In each chain the next operation must take over at the edge at which the last one ends, so the ports stay held to the end of the chain, and two runs must hold them for at least two March C- runs. STATUS bit 16 (flush holding the ports) and bit 17 (MBIST run holding the ports) must name the operation that holds the ports, and never both. After the chain CONTROL.FLUSH and both STATUS bits read 0, MBIST done reads 1 unless the last run was cancelled, EVENTS shows the discard of the operation that emptied the tiles, and every post offered during the hold is kept and matches a header afterwards. At every edge the bench also checks that the ports are not held again within four edges of the end of a hold when nothing was queued.

Directed cases in ``+test=match``
---------------------------------

The age order case fills every tile with one key of its own, so each tile holds ``TILE_ENTRIES`` receives that all match the same header. The bench then sends that header to each tile ``TILE_ENTRIES`` times, and after each one it posts the key again once the matched entry is released, so the post lands in that entry and makes it the youngest. Every entry is thus the oldest of its tile once with each neighbour in the rotation next to it, each time after a post to a third entry of the same tile. Entry 0 against the last entry is the one pair left. After a flush it is set up with a second key in entries 1 to ``TILE_ENTRIES`` - 2, a header and a new post for that key in entry 1, and a header for the first key, which must take entry 0.

The protocol model check (*Matching protocol model check*, section "Counterexamples") gives one sequence for each broken variant of its two models. The bench replays each one from an empty unit after a core reset, with source 0 homed to tile 0, source 1 homed to tile 1 and any-source posts homed to tile 0, on one context and one tag. ``cpl_ready`` is low except where a case raises it. A header is offered from its cycle and held until accepted, so it waits for ``hdr_ready`` where the header loop of the RTL is longer than the model's. After each case the bench takes the completions and sends a header for every receive left, oldest first, so ownership and descriptors are read back. Where the model's timing has no counterpart in the RTL, a sweep is added:

.. list-table::
   :header-rows: 1

   * - Case
     - Added to the model's sequence
   * - Pipeline 2, message 3
     - A post for the released entry at edges n + 8 to n + 12 of the header, so that it lands in the next entry, then in the released one at n + 10
   * - Pipeline 3, pipeline 4, message 2
     - After 60 cycles with ``cpl_ready`` low, no more than two headers may have been accepted
   * - Pipeline 5
     - ``8 * TILE_ENTRIES`` + 1 posts, one at every edge, of which the last must still be waiting
   * - Pipeline 6
     - Posts at every edge for 12 edges after a header, so that one falls on edge n + 7
   * - Pipeline 7
     - ``TILE_ENTRIES`` + 1 posts homed to tile 7, of which the last is read back from tile 0
   * - Message 4
     - The header offered 0 to 7 cycles after the flush write, so that it is in flight during the hold

Ordered pairs in ``+test=age_pairs``
------------------------------------

The age matrix passes a matching entry to the select when no older matching entry blocks it. A header therefore decides the blocking term of exactly one ordered pair, the oldest match against the second oldest, and the rotation of the age order case decides only neighbouring pairs. This run decides every ordered pair of tile 0.

Tile 0 is filled with receives on one context homed to it. Each receive has either a source of its own and the any-tag flag, or a tag of its own and the any-source flag, and no source or tag is used twice. A header that carries the source of one receive and the tag of a receive of the other kind matches exactly those two. Each header takes the oldest entry of the tile, and the entry is posted again at edge n + 10, when it is released, so that it becomes the youngest and the age order rotates. In round k the oldest entry y is paired with entry (y + k) mod ``TILE_ENTRIES``, so rounds 1 to ``TILE_ENTRIES`` - 1 give every ordered pair once. The kind of every post is worked out before the run, so that the two receives of each header are always of different kinds.

When the index bits of the younger entry lie within those of the older one (entry 0 against any other, for example), a tile that selects both entries still returns the older entry's number, and only its sequence number is wrong. For these pairs the bench posts a witness just after the older receive. The witness is an exact post for the pair's header and lands in another tile, because tile 0 is full. It is younger than the older receive and older than the younger one, so it never wins, but a tile that returns the OR of the two sequence numbers loses the grant to it. Witnesses stay held, so at the start of a round in which more than ``5 * TILE_ENTRIES`` of them are held the bench applies a core reset and fills tile 0 again. Before each header the bench checks that the model matches the two receives, and the witness between them, in that order.

Fault bench
-----------

A fault in a descriptor SRAM cannot be inserted from the ports, so a second build of ``tmu_tb`` replaces the macro's behavioural model with ``tests/cases/fakeram_256x64_stuck.sv``. The replacement behaves like the model it replaces, except for one cell. Each macro finds its number (0 to 3, as in the macro table of *Zeya-TMU specification*, section "Memories") from the index in its instance path. The fault is chosen by plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+fault_macro=M``
     - Macro that holds the faulty cell. Without it no cell is faulty.
   * - ``+fault_address=A``, ``+fault_bit=B``
     - Address and bit of the faulty cell (255 and 63 by default)
   * - ``+fault_value=V``
     - Value at which the cell is stuck (1 by default)
   * - ``+fault_aggressor=G``
     - Makes the fault a coupling fault instead. A write that makes bit B of address G fall from 1 to 0 sets the faulty cell to V. March C- first finds this fault in its last element, so with A = 255 and G below it the first failure is the last read of the run.

The run ``+test=mbist_fault`` reads the same plusargs. For a stuck cell at an address that an entry uses, the reference model gives that bit its stuck value in every descriptor read back from the cell, and the bench posts a receive whose bit differs and reads it back. A coupled cell must lie at an address that no entry uses. The bench then makes ``+sweep=N`` + 1 MBIST runs (three by default). Every MBIST_STATUS capture that shows done must show fail with the faulty macro and address. The first run is polled from the start, which brackets the rise of done between two captures. Each later run places its first capture in the middle of the narrowest bracket found so far, shifted by 0.29 ``clk`` periods times the run number modulo 4, so the captures close in on the rise of done from both sides. After a core reset MBIST_STATUS must read ``12'h000``, because the reset clears done and the TAP masks the kept result while done is low.

The run ``+test=mbist_reset_capture`` checks MBIST_STATUS captures that a core reset overtakes. It makes ten MBIST runs against the faulty cell, and after each one it starts a capture from Run-Test/Idle and lowers ``rst_n`` for three cycles at a different time, so that done falls between 24 ns before and 137 ns after the first TCK edge of the scan. The TAP sees done through its synchronizer, so the capture at the third TCK edge shows done as it was at the first, and every capture must show either the whole result (``12'h4DB`` for the fault of the run) or ``12'h000``. It must show the result when done falls more than 0.7 ns after the first TCK edge, and ``12'h000`` when done falls more than 0.7 ns before it. A second capture after the reset must read ``12'h000``, at least four captures must have shown the result and two nothing, and a new run must report the fault again.

Build the fault bench as the main bench, with the test file in place of ``model/fakeram_256x64.sv``:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top tmu_tb rtl/tmu_pkg.sv $(ls rtl/*.sv | grep -v tmu_pkg.sv) \
       tests/cases/fakeram_256x64_stuck.sv tests/cases/clock_gate_cell_model.v model/tmu_ref_model.sv tb/tmu_tb.sv
   obj_dir/Vtmu_tb +test=mbist_fault +fault_macro=3 +fault_address=255 +fault_bit=63 +fault_value=1 \
       +fault_aggressor=254 +sweep=8 +period_ns=1.176

The first five runs of the fault bench take ``+test=mbist_fault`` with the plusargs below, and the last run is given in full.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding
   * - ``+fault_macro=0 +fault_address=0 +fault_bit=0 +fault_value=0``
     - Stuck-at-0 in macro 0, found by the first read of up(r1,w0), and the descriptor of tile 0 entry 0
     -
   * - ``+fault_macro=1 +fault_address=100 +fault_bit=37 +fault_value=1``
     - Stuck-at-1 in macro 1, and the descriptor of tile 1 entry 36
     -
   * - ``+fault_macro=2 +fault_address=200 +fault_bit=5 +fault_value=0``
     - Stuck-at-0 in macro 2, and the descriptor of tile 7 entry 8
     -
   * - ``+fault_macro=3 +fault_address=255 +fault_bit=63 +fault_value=1 +sweep=8``
     - Stuck-at-1 at the last address of the last macro, with the captures swept onto the rise of done
     - R11
   * - ``+fault_macro=3 +fault_address=255 +fault_bit=63 +fault_value=1 +fault_aggressor=254 +sweep=8``
     - Coupling fault at the last address of the last macro, first seen at the last read of the run, with the captures swept onto the rise of done
     - R11
   * - ``+test=mbist_reset_capture +fault_macro=2 +fault_address=77 +fault_bit=13 +fault_value=1``
     - Stuck-at-1 in macro 2, with ten MBIST_STATUS captures overtaken by a core reset
     -

Power-up bench
--------------

The runs above start every flop at 0, which is one power-up state of many. The power-up bench is the main bench again, with the run ``+test=backpressure`` started from 24 random power-up states: Verilator fills every flop, latch, memory and uninitialised variable at random (``+verilator+rand+reset+2``) with the seeds 1 to 24 (``+verilator+seed+N``). The bench judges no output before the first reset has acted (see "How the bench works"), so any state that the reset leaves behind shows as a port that differs from the reference model. A completion slot left valid, for example, gives a completion that the model does not expect. Each run takes about 0.12 s. The random start needs a build with ``--x-initial unique`` added to the build command of "Running the bench". Then repeat a run with:

.. code-block:: sh

   obj_dir/Vtmu_tb +test=backpressure +verilator+rand+reset+2 +verilator+seed+16 +period_ns=1.176

The start of each seed depends on the build, so which seed reaches a given state changes when the RTL changes. A start with the tail slot valid, the head slot invalid and the valid gate's latch closed, which a core reset clears only through the gate's reset term, came up with 8 of the seeds 1 to 64 in sign-off's mutant build of the present RTL (seed 16 among them). At one start in eight, at least one of 24 random starts reaches such a state with a probability of 96%.

What is not covered
-------------------

The first failing macro when several macros fail at the same read is not exercised, because the fault bench places one faulty cell.

Scan shift is simulated on the final netlists by the chain shift simulation (``make scan_shift_sim``), not by this bench, because the chain order comes with the layout. Capture is simulated only for the AXI4-Lite engine (``make axil_capture_sim``), and no other capture pattern is checked in simulation. ``scan_en`` stays low in every run, so clock gates opened only by test mode with ``scan_en`` high are not exercised here. Saturation of MATCH_COUNT and NOMATCH_COUNT at ``32'hFFFF_FFFF`` would take four billion headers and is not run. A write that a W1C clear and a new event reach in the same cycle is not forced.

Surviving mutants
-----------------

Sign-off draws the mutants of each level from that level's own RTL and runs every bench run against each one. The tile is tested where it stands, with the runs above, and its mutants are placed in all eight tiles at once. The figures come from the runs in the table, with the bench as it is described here.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules (at least 26 of 30)
     - Control logic (at least 14 of 20)
   * - ``tmu_top``
     - ``signoff run signoff/tmu_top.toml``, with the fault and power-up benches
     - 27 of 30
     - 19 of 20
   * - ``tmu_tile``
     - ``signoff run signoff/tmu_tile.toml --only mutants``
     - 28 of 30
     - 20 of 20

The same top run covers 100% of the RTL's lines and branches with the fault bench, and 99.0% of lines and 96.5% of branches with the runs above alone (at least 90% of each is required).

Before ``+test=age_pairs`` was added, the tile caught 25 of 30. The three mutants that this run catches each remove one blocking term of the age matrix (entry 34 blocking entry 18, entry 33 blocking entry 2 and entry 42 blocking entry 35), and no other run makes those entries the two oldest matches of a header in that order.

The power-up bench catches the top's mutant that takes the reset term out of the completion slots' valid gate (``~rst_n`` stuck at 0 in ``enqueue | head_valid | ~rst_n``), with seed 16. Only a start with the tail slot valid and the head slot empty shows it, which the zero start of the other runs never gives, so the main bench alone catches 18 of 20 in control logic.

No test through the ports can show the survivors below, for the reasons given, so each stays listed as a known weakness of the bench.

.. list-table:: Top level
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - Test enable of the AXI4-Lite slave's control gate stuck at 0
     - The gate is closed only when every control flop is 0 and no request waits, so the next state is 0 whatever the clock does. The test enable matters only for scan shift, which the chain shift simulation on the netlist covers.
   * - ``pipeline_empty`` stuck at 1 in the MBIST finish condition
     - Done then rises one ``clk`` cycle before fail. Done reaches the TAP through a two-flop synchronizer on TCK, so any capture that sees done comes more than one TCK period (40 ns) later, when fail is long set.
   * - ``~axil_reset_n`` stuck at 1 in the enable of the AXI4-Lite slave's response gate
     - The gate then opens at every ``axil_clk`` edge. The register file's response error and data change only when it answers a request, and the slave holds a response only after that answer, so the extra edges load the values that the register already holds. In the AXI4-Lite reset the error is cleared either way. No port changes, and the mutant costs only clock power.
   * - The tile's registered reset stuck at 1 in ``result_valid``
     - The tile's reset lags the steering unit's by one cycle, so a result of the tile's last reset cycle reaches the tree while its load enable is low. The sweep of one-cycle core resets against a header in flight does not show it.

.. list-table:: Tile
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``flush`` stuck at 1 in ``tile_enable = cmd_post_valid | cmd_hdr_valid | cmd_retire_valid | cmd_flush | ...``, the enable of the tile's root clock gate, which then runs in every cycle
     - In a cycle in which the real enable is low, every valid bit of the command register and of the result stages is 0 and loads 0 again, the match vector is 0 and the result register holds zeros. The extra edges load only the key, entry and sequence fields of the command register from idle lanes, and zeros into the select and delay stages, and each of these is read only with its valid bit set. The entries and the age matrix keep their own gates closed, so they hold their state. No port of the tile or of the unit changes, and the mutant costs only idle clock power in the tile, which the idle power figure judges. The bench observes the unit's ports only, so it cannot see the gate itself. Sign-off's proof reports a difference one cycle after reset and does not replace the mutant.
   * - Bit 42 of ``oldest & column`` inverted in ``oldest_seq[54] = |(oldest & column)`` of ``tmu_oldest_select``
     - The inverted term is 1 unless entry 42 is the selected match and bit 54 of its sequence number is set. Every result of every tile therefore carries bit 54 until a sequence number reaches 2^54. The tree compares only valid results, all of which carry the same extra bit, so the grant and every port of the unit are unchanged. The mutant is not equivalent, because the tile's ``res_seq`` differs, but the sequence counter starts at zero after each core reset and cannot be loaded, and 2^54 posts take about 245 days at one post per cycle, so no run reaches the difference. A check of each tile's ``res_seq`` against the posted sequence numbers would catch it, which needs a bench of the tile itself.
