Zeya-TMU verification
=====================

The top-level testbench ``tmu_tb`` (``tb/tmu_tb.sv``) drives ``tmu_top`` at its ports only and judges every output against *Zeya-TMU interface*. It was written from that document and not from the RTL. A reference model (``model/tmu_ref_model.sv``, package ``tmu_ref_model``) takes every accepted post and header with the edge at which it was accepted and gives the expected completion of each header, the descriptor index from the placement rules, the discards of a flush, an MBIST run or a core reset, and the register side effects. The bench reads ``TILE_ENTRIES`` from the CONFIG register at the start of every run, so it follows any tile depth.

Running the bench
-----------------

The bench is built once with Verilator and run once for each test. Every run takes ``+test=NAME``, an optional ``+seed=N`` and the clock period ``+period_ns=1.176``. For example:

.. code-block:: sh

   verilator --binary --timing --top tmu_tb rtl/tmu_pkg.sv rtl/*.sv model/fakeram_256x64.sv \
       model/tmu_ref_model.sv tb/tmu_tb.sv
   obj_dir/Vtmu_tb +test=workload +period_ns=1.176

The kit's clock gate cell needs a model in a plain RTL build, and sign-off supplies its own. Each run prints its progress, stops at the first failed check with ``BENCH FAIL`` and the reason, edge and time, and ends with ``BENCH PASS`` otherwise. ``+trace`` prints every edge, every AXI4-Lite edge and every TCK edge for debugging. A watchdog on the edge count ends a run that hangs.

How the bench works
-------------------

Inputs change at the falling edge of ``clk``, and outputs are sampled a quarter period before the rising edge, so that the bench never races the design. The AXI4-Lite inputs change only in the cycle after an ``axil_clk`` edge, and the AXI4-Lite outputs are judged only at the edges that ``s_axil_phase`` marks. The TAP is driven at 25 MHz with edges that drift against ``clk``, and TMS and TDI change on the falling edge of TCK.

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
     - High during the AXI4-Lite reset and at edge m + 2, low at m + 3, alternating at all other edges.
   * - AXI4-Lite outputs
     - Readies low in either reset, ``awready`` equal to ``wready`` and high only with both write valids, no ready while a transaction is outstanding, the write taken first when a read waits too, responses stable until taken, response codes and read data as in the register map, SLVERR for a request cut by a core reset, no response after an AXI4-Lite reset.
   * - ``jtag_tdo``
     - Changes only at a falling edge of TCK (or at a TRST edge). Captured values as in the TAP table.

The flush and MBIST hold of the input ports has no fixed start edge, so the bench finds it. After a flush is written or an MBIST start is shifted in, the first edge at which a ready is low with no other condition to explain it starts the hold, and the first edge at which either ready is high ends it. Both readies must be low throughout. The model discards the held receives at the end of the hold, except for an MBIST run that a TAP reset cancelled while a completion was still waiting. Register reads whose sampling edge is not fixed relative to a discard, a release or a count are checked against the range of values that the specification allows. The counters are checked by conservation, because every read value is added to a sum that must equal the completions counted since the core reset whenever a read falls in a quiet period.

Runs
----

All runs together take about 5 s on the RTL with Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding
   * - ``+test=workload``
     - All ``8 * TILE_ENTRIES`` entries filled, then a header offered at every edge, completions always taken and posts refilling every freed entry, for about 3,200 edges. Prints ``FIGURE header_interval_cycles``, the mean interval between headers accepted with full tiles, which must not exceed 11. Its activity is the one used for power.
     -
   * - ``+test=match``
     - Specific, any-source and any-tag posts spread over all tiles. A post and a matching header accepted at the same edge (at least 20 times), where the header must not see the post, with posts at every edge and headers at full rate. All entries but one filled with posts whose home tile is 7, then posts and headers at every edge, so that placement wraps to tile 0.
     - R1, R5
   * - ``+test=backpressure``
     - ``cpl_ready`` held low for 200 cycles under header traffic three times, then random back-pressure with full and partly full tiles. Every header gets one completion in order, and no more than two headers are accepted while completions wait.
     - R2
   * - ``+test=registers``
     - Constant registers, reset values, SLVERR for unmapped offsets, read-only registers and partial strobes with no side effect, a read and a write waiting at the same edge, exact counts then zero after the clearing read, counters read under traffic with back-pressure on the responses, EVENTS.FLUSH_DISCARD set and cleared bit by bit, a flush of full idle tiles followed by a header that matches only a flushed receive, a flush with no receives, and a flush under traffic with a completion waiting on ``cpl_ready``.
     - R3, R4
   * - ``+test=resets``
     - A core reset of full idle tiles followed by a header for a pre-reset receive. Core resets in mid-traffic at six offsets from an AXI4-Lite read, with transfers offered on every port through each reset and at its first edge after, and requests queued during the reset. AXI4-Lite resets in mid-request with counter reads that check the request acted at most once. ``rst_n`` held low while ``s_axil_aresetn`` is released, so that reads wait for the core. Both resets together, then TRST and a TMS reset alone in mid-traffic, each followed by a scan from the first TCK.
     - R3, R4, R6, R7, R8
   * - ``+test=tap``
     - IDCODE after Test-Logic-Reset and by instruction, the 4'b0001 capture of every IR scan, BYPASS and every unused code as a 1-bit bypass, MBIST_CTRL capture, TAP scans under traffic, SCAN entered under the core and AXI4-Lite resets with STATUS bit 18 set, and test mode left by TRST and by a TMS reset, followed by all three resets and checked traffic.
     - R14
   * - ``+test=mbist``
     - A run with live entries that sets EVENTS.MBIST_DISCARD, followed by headers for discarded receives. No second run after the status read, after a TRST with the start bit set (receives kept) and after a core reset (result cleared). A run started under saturating traffic with full tiles. Three runs with the status polled as the TCK phase is swept against ``clk``.
     - R4, R9, R10, R11, R12
   * - ``+test=mbist_abort``
     - TRST during the drain with a completion waiting on ``cpl_ready``, which must lose no completion and no receive. TRST with TCK stopped during the March test, then an IR scan from the first TCK, with EVENTS.MBIST_DISCARD kept and done low. A core reset during a run. A flush written during a run, carried out after it.
     - R8, R10, R12
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Sixteen blocks of random rates, key styles, any flags, completion and response back-pressure, register accesses with random strobes, flushes and long ``cpl_ready`` stalls, all against the model.
     -

What is not covered
-------------------

A fault in a descriptor SRAM cannot be inserted from the ports, so the fail bit, the first failing macro and address, and the R11 case of a fault at the last address of the last macro are not exercised. The bench checks that fail stays low, that done rises only after the ports are released and stays set, and that no status capture in the phase sweep shows done without the run having ended.

Scan shift and capture are covered by the chain shift simulation, not by this bench, because the chain order comes with the layout. Saturation of MATCH_COUNT and NOMATCH_COUNT at ``32'hFFFF_FFFF`` would take four billion headers and is not run. A write that a W1C clear and a new event reach in the same cycle is not forced.
