Zeya-TMU design review
======================

The plan of Zeya-TMU was reviewed against its requirements before design work began. Each finding below is a case that failed in the plan as first written, and the plan now carries each fix. Findings R1 to R16 come from the first reading, and S1 to S5 from a second reading of the corrected plan.

Testbench runs are named by their plusargs, as in the section "Runs" of *Zeya-TMU verification*. Every run of the bench passes on the RTL and in gate simulation of the synthesized and final netlists in the top's full sign-off, both at aee6319 (run "Top rebuild on the routed tile") and on the first one-corner trial (run "Top rebuild on one-corner repair, first trial"). The project's checks named below (``make`` targets) ran on the final databases of that trial unless another run or commit is named. On the third one-corner trial's final netlist every bench run failed from one random start (seed 2): the AXI4-Lite reset synchronizer powered up released, which the design allows, and the bench's model of it started in reset and armed its checks two edges early. The model now starts released (5fc96a8), and on the post-route round's final netlist all 22 bench runs of sign-off's gatesim check pass (run "Top post-route round and the bench's AXI4-Lite reset model"). A finding that no run covers yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one command per cycle, headers and retires took 2 slots in 11, so a burst of posts overflowed the post buffer or a header overtook older posts, and the descriptor store saw 12 accesses in 11 cycles.
     - Serious
     - Separate post, header and retire lanes, applied in a tile in the order retire, header, post. A post accepted with a header is ordered after it, and ``post_ready`` is low at edge n + 7 of every header.
     - ``+test=match`` (posts at every edge with headers at full rate, and a post and a matching header accepted at the same edge) and ``+test=workload`` pass. The workload run measures 11 cycles per header with full tiles, against 11, in the sign-off record of the first one-corner trial.
   * - R2
     - With ``cpl_ready`` low, a third header was accepted and retired its entry with no slot left for its completion, so a posted receive was lost.
     - Serious
     - ``hdr_ready`` needs a free completion slot, counting the completions held and the header in flight.
     - ``+test=backpressure`` (``cpl_ready`` low for 200 cycles under header traffic, three times) passes.
   * - R3
     - A request held for one ``axil_clk`` cycle spans two ``clk`` cycles, so a clear-on-read or write-one-to-clear register acted twice, and a reset in mid-request left the master waiting or gave it a stale response.
     - Serious
     - The request is presented for the one ``clk`` cycle that ends with an ``axil_clk`` edge and the response is held until taken. The slave takes a request only while no flop of the core reset holds a reset, so each request that it takes is answered before the core enters reset. A response not yet taken is dropped in an AXI4-Lite reset.
     - ``+test=registers`` (clear-on-read and write-one-to-clear act once) and ``+test=resets`` (core and AXI4-Lite resets in mid-request) pass.
   * - R4
     - In an idle unit with full tiles every root and entry gate was closed, so a core reset or a flush never reached the CAM and an entry from before the reset matched afterwards.
     - Serious
     - Every gate is held open while its synchronized reset or a flush is asserted, and the synchronizers and gate enables run on the ungated clock.
     - ``+test=resets`` (core reset of full idle tiles, then a header for a receive from before it), ``+test=registers`` (flush of full idle tiles) and ``+test=mbist`` (headers for receives from before the run) pass.
   * - R5
     - A post accepted after the last free entry was taken waited forever and blocked every header behind it, and a full tile 7 had no next tile.
     - Serious
     - An entry is reserved when the post is accepted, ``post_ready`` is low while no unreserved entry is left, and the search for a tile wraps from 7 to 0.
     - ``+test=match`` (all entries but one filled with posts homed to tile 7, then posts and headers at every edge) passes.
   * - R6
     - A registered ready stayed high in the first cycle of a synchronous reset, and the transfer accepted in that cycle was then cleared.
     - Medium
     - Each ready is forced low by the synchronized reset of the logic behind its port.
     - ``+test=resets`` (transfers offered on every port through each reset and at its first edge after) passes, and so do the ready checks that every run makes at every edge.
   * - R7
     - Clearing the divider with the core reset stopped ``axil_clk``, so an AXI4-Lite access during a core reset hung, and leaving the divider without reset made the four-state simulation unknown.
     - Serious
     - The divider and ``s_axil_phase`` are reset by the AXI4-Lite reset, never by the core reset.
     - ``+test=resets`` (``rst_n`` held low while ``s_axil_aresetn`` is released, with AXI4-Lite reads) passes. The four-state reset simulation ``make reset_xsim`` has three cases. One holds ``rst_n`` low with ``s_axil_aresetn`` released and checks that no control output is unknown and that ``s_axil_phase`` alternates over 100 cycles. All three pass in the release run (run "Release 1.0", 12 s).
   * - R8
     - A TRST pulse with TCK stopped, which IEEE 1149.1 allows, did not reset a TAP built from synchronous-reset flops.
     - Medium
     - The unscanned TAP flops take ``jtag_trst_n`` as an asynchronous reset.
     - ``+test=resets`` (TRST alone in mid-traffic, then a scan from the first TCK) and ``+test=mbist_abort`` (TRST with TCK stopped during the March test) pass. ``make reset_xsim`` passes its case with a TRST pulse while TCK is stopped, which then reads IDCODE (aee6319).
   * - R9
     - Draining before holding the ports never ended under steady traffic, and a post in the skid buffer or the write path could land during March C- or after the flush.
     - Serious
     - A run holds the ports, drains the post path, the descriptor writes, the loop and the completions, then flushes, then starts March C-.
     - ``+test=mbist`` (run started under saturating traffic with full tiles) passes.
   * - R10
     - With the start bit still set, the return to function started a second run, which erased the result before the TAP could read it.
     - Serious
     - A run starts on a change of the synchronized start bit against a copy that every reset reloads. The result is kept until the next start, and a core or TAP reset aborts a run in any phase.
     - ``+test=mbist`` (no second run after the status read or the core reset) and ``+test=mbist_abort`` (core reset during a run, TAP reset during the drain) pass.
   * - R11
     - Done and fail crossed to ``tck`` in separate synchronizers, so a capture could read done set with fail still clear.
     - Medium
     - Only done is synchronized. The result bits are stable before done rises and are read as data qualified by it.
     - ``+test=mbist`` (status polled with the TCK phase swept against ``clk``) passes. The fault bench ``+test=mbist_fault`` (a stuck cell, and a coupling fault first seen at the last read, in the last address of the last macro with the TCK phase swept) runs in sign-off's coverage and mutant checks, which pass, and their report gives no verdict of its own for each fault run. MBIST through the TAP on the release run's final netlists (``make mbist_netlist_sim``, run "Release 1.0") passes fault-free and reports the stuck cell where it was placed.
   * - R12
     - An MBIST run discarded every posted receive and nothing told firmware.
     - Medium
     - The sticky bit EVENTS.MBIST_DISCARD.
     - ``+test=mbist`` (run with live entries sets EVENTS.MBIST_DISCARD) and ``+test=mbist_abort`` pass.
   * - R13
     - With the divider bypassed in capture, the AXI4-Lite paths had 1176 - 940 - 35 = 201 ps, which an RVT flop and port buffer miss by about 58 ps, and the fall of ``scan_en`` was timed in no mode.
     - Serious
     - ``clk`` feeds the AXI4-Lite engine only while shifting, the divider runs in capture, capture is launch-on-capture, ``scan_en`` is timed at shift speed, and ``s_axil_phase`` is a register at its pin.
     - Closed in sign-off and in flat timing. In the release run (run "Release 1.0"), sign-off with ``scan_en`` free in shift meets hold in every mode and corner (+0.0042 ns) and meets setup in shift and capture everywhere except on ``s_axil_aresetn`` into its synchronizer, which misses by 0.056 ns at SS in func, capture and mbist. That miss is listed in ``signoff/pending`` with its cause, the derate on both whole clock latencies with no reconvergence credit for an input delay counted from a reference pin. Flat timing of the unit (``make flat_timing``) times shift with the gated registers included and meets hold in every mode at both corners (+13.7 ps at SS, +4.1 ps at FF), and setup everywhere but the same input (-64.3 ps at SS). The tile's scan-enable slew and its ``scan_in[2]`` hold were closed in the tile rebuild (run "Tile rebuild for routing time, slew, hold and idle power"), and the tile passes sign-off in the release run. The path of the trials to this result is recorded in the runs of the one-corner trials and the post-route round. In the top rebuilt at 24b3e99 (run "Top south ports routed over the tiles"), sign-off again meets hold everywhere (+0.0043 ns) and setup everywhere but that input (-0.0468 ns), and flat timing meets hold in every mode at both corners (+15.2 ps at SS, +4.1 ps at FF). With the unit's clock insertion lowered and the post-route round's port registers' session (run "Unit clock insertion for the AXI4-Lite reset window", sign-off at b083782), sign-off meets setup and hold in every mode and corner, ``s_axil_aresetn`` at +0.0062 ns setup and +0.0064 ns hold at SS. Flat timing still misses that input by 17.1 ps at SS, because it counts the budget from the whole unit's mean arrival; the miss is listed in ``signoff/pending``. The top built from a clean checkout of b894c6e missed that input by 9.2 ps at SS again, because the post-route round had timed a hold buffer that it added at the port on the wire of the port's old load. The trim stage (63d67e1) times the routed round as sign-off does and sizes three cells on the path and its capture clock. Sign-off then meets setup and hold in every mode and corner, ``s_axil_aresetn`` at +0.0061 ns setup and +0.0060 ns hold at SS and +0.0117 ns hold at FF (run "Trim of the AXI4-Lite reset input on the routed top, and flat timing on sign-off's constraints"). Flat timing now reads the constraints as sign-off read them, so that its budgets count from the same register. It meets setup and hold in every mode at both corners: setup +6.1 ps at SS, hold +5.6 ps at SS and +3.1 ps at FF.
   * - R14
     - A ``test_mode`` port did not let the TAP run scan, and leaving test mode with scan data in the state was undefined.
     - Medium
     - The SCAN instruction sets test mode and a TAP reset clears it. Test mode changes only under the core and AXI4-Lite resets, and traffic resumes only after all three.
     - ``+test=tap`` (SCAN entered under the core and AXI4-Lite resets, left by TRST and by a TMS reset, then all three resets and traffic) passes. The chain shift simulation ``make scan_shift_sim`` loads SCAN through the TAP and shifts all 72 chains of the top and the 9 of the tile on the release run's final netlists against the chain definitions, and passes. It fails, as it must, on definitions with two cells of chain 5 swapped (``make scan_shift_sim_bad_chain``).
   * - R15
     - Only the tiles were gated, so about 1,800 top flops were clocked in every cycle and idle power came to 20 to 28% of full load against 15%.
     - Serious
     - Every top register group is gated on its own activity, with a test enable, and leakage is counted.
     - ``make idle_power`` in the release run gives 13.2% of the workload (1.167 of 8.850 mW) against 15% (run "Release 1.0"). On the first one-corner trial it was 19.9%, half of it in a chain of 20 BUFx12f in each tile's tree ahead of ``tile_rst_n_reg`` (run "Power breakdown of the loads"), which the rebuilt tile builds from BUFx2 cut back to length.
   * - R16
     - At 0.12 um2 per cell the tile came to 2,760 um2, while its 5,160 CAM flops alone take 1,881 um2.
     - Serious
     - The tile is estimated by cell class at 3,460 um2 or more, a 77 um core and an 80 um tile, and the die at about 358 by 218 um.
     - Runs "Tile size" and "Tile placement" give 23,148 cells at 48 entries, a 92.3 um tile and a die of 407.4 by 243.0 um, which the routed tile and top keep.
   * - S1
     - A TAP reset alone could start an MBIST run, because the start bit and the TAP reset cross in separate synchronizers that may resolve a cycle apart.
     - Serious
     - A run starts only on a 0 to 1 change of the synchronized start bit, so the clearing of the start bit by a TAP reset never starts one.
     - ``+test=mbist`` (TRST after a finished run with the start bit set starts no run and loses no receive) passes.
   * - S2
     - A TAP reset during MBIST was treated as a core reset, so it dropped accepted completions and cleared the sticky discard bit.
     - Serious
     - Before the flush a TAP reset only cancels the run and releases the ports. After it the register file and its events are kept.
     - ``+test=mbist_abort`` (TRST during the drain with a completion held by ``cpl_ready`` low) passes.
   * - S3
     - The capture IR analysis could pick a random scan load in which neither the scanned reset synchronizer stage nor the flush register is asserted, and so miss the load that opens every clock gate.
     - Serious
     - The capture power analysis runs at both levels with those two asserted and the other scan bits random, and the grid is sized for that load.
     - ``make power_loads`` holds the scanned reset synchronizer stage and the flush register asserted at both levels and measures 256.7 mW in capture, the higher load, in the release run. ``make ir_drop`` at 1.25 times that load passes at 2.60% against 3% (tile 7, VSS), with a tile alone at 0.80% against its 0.75% share and the top at 1.82% against its 2.25% share, and sign-off's own IR check passes at both levels (run "Release 1.0").
   * - S4
     - ``s_axil_phase`` seemed to have only 201 ps after the insertion delay of the tree.
     - Medium
     - None to the plan. Port budgets count from the mean clock arrival, so the insertion delay cancels and 201 ps remain for the clock-to-output and the buffer, provided the phase register is clocked within the window of the clock check around the mean.
     - Run "Top placement": +1.1 ps at placement with ideal clocks. In the release run's sign-off, setup misses only on ``s_axil_aresetn`` and hold is met, so ``s_axil_phase`` meets both in every mode and corner; the post-route round's swap to LVT took it from +2.1 to +8.8 ps in the flow's own timing (run "Release 1.0"). In the top rebuilt at a6d2b57, flat timing, which counts its output budget from the whole unit's mean arrival, gave it -4.1 ps (sign-off +8.6 ps). At 24b3e99, whose clock round gives the top's registers a lead over the tiles, flat timing meets it (run "Top south ports routed over the tiles"). In the top rebuilt on the tile of caf0e9a, the clock round's leaf balance left the phase register 23.6 ps after the mean and sign-off missed it by 5.3 ps; the post-route round's port registers' session sizes its own delay cells to LVT, and sign-off at b083782 meets it by 20.3 ps (run "Unit clock insertion for the AXI4-Lite reset window"). On the sign-off constraints, flat timing of the trimmed clean-checkout build meets every output, ``s_axil_phase`` among them (run "Trim of the AXI4-Lite reset input on the routed top, and flat timing on sign-off's constraints").
   * - S5
     - Two capture pulses never test a path inside the AXI4-Lite slave, which takes every second ``clk`` edge.
     - Medium
     - Patterns for the slave use three pulses, with the divider loaded so that ``axil_clk`` passes the first and the third.
     - ``make axil_capture_sim`` passes on the release run's final netlists (run "Release 1.0"). With the divider loaded so that ``axil_clk`` passes the first and third of three pulses, the slave's own paths and its paths into the register file launch at the first pulse and capture at the third. The check's bad input (``scripts/axil_capture_sim.sh --bad divider``), which loads the divider so that ``axil_clk`` passes only the second pulse, must make it fail, and on the release run's netlists it fails as it must (the slave's write response is wrong after one pulse). The procedure stands in the section "Capture of the AXI4-Lite engine" of *Zeya-TMU interface*.