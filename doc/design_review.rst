Zeya-TMU design review
======================

The plan of Zeya-TMU was reviewed against its requirements before design work began. Each finding below is a case that failed in the plan as first written, and the plan now carries each fix. Findings R1 to R16 come from the first reading, and S1 to S5 from a second reading of the corrected plan.

Testbench runs are named by their plusargs, as in the section "Runs" of *Zeya-TMU verification*. A check that does not exist as a run yet is marked "not run yet".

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
     - ``+test=match`` (posts at every edge with headers at full rate, and a post and a matching header accepted at the same edge), ``+test=workload``
   * - R2
     - With ``cpl_ready`` low, a third header was accepted and retired its entry with no slot left for its completion, so a posted receive was lost.
     - Serious
     - ``hdr_ready`` needs a free completion slot, counting the completions held and the header in flight.
     - ``+test=backpressure`` (``cpl_ready`` low for 200 cycles under header traffic, three times)
   * - R3
     - A request held for one ``axil_clk`` cycle spans two ``clk`` cycles, so a clear-on-read or write-one-to-clear register acted twice, and a reset in mid-request left the master waiting or gave it a stale response.
     - Serious
     - The request is presented for the one ``clk`` cycle that ends with an ``axil_clk`` edge and the response is held until taken. A request outstanding when the core enters reset ends with SLVERR, and its response is dropped in an AXI4-Lite reset.
     - ``+test=registers`` (clear-on-read and write-one-to-clear act once), ``+test=resets`` (core and AXI4-Lite resets in mid-request)
   * - R4
     - In an idle unit with full tiles every root and entry gate was closed, so a core reset or a flush never reached the CAM and an entry from before the reset matched afterwards.
     - Serious
     - Every gate is held open while its synchronized reset or a flush is asserted, and the synchronizers and gate enables run on the ungated clock.
     - ``+test=resets`` (core reset of full idle tiles, then a header for a receive from before it), ``+test=registers`` (flush of full idle tiles), ``+test=mbist`` (headers for receives from before the run)
   * - R5
     - A post accepted after the last free entry was taken waited forever and blocked every header behind it, and a full tile 7 had no next tile.
     - Serious
     - An entry is reserved when the post is accepted, ``post_ready`` is low while no unreserved entry is left, and the search for a tile wraps from 7 to 0.
     - ``+test=match`` (all entries but one filled with posts homed to tile 7, then posts and headers at every edge)
   * - R6
     - A registered ready stayed high in the first cycle of a synchronous reset, and the transfer accepted in that cycle was then cleared.
     - Medium
     - Each ready is forced low by the synchronized reset of the logic behind its port.
     - ``+test=resets`` (transfers offered on every port through each reset and at its first edge after), and the ready checks that every run makes at every edge
   * - R7
     - Clearing the divider with the core reset stopped ``axil_clk``, so an AXI4-Lite access during a core reset hung, and leaving the divider without reset made the four-state simulation unknown.
     - Serious
     - The divider and ``s_axil_phase`` are reset by the AXI4-Lite reset, never by the core reset.
     - ``+test=resets`` (``rst_n`` held low while ``s_axil_aresetn`` is released, with AXI4-Lite reads). Four-state simulation with the same resets, not run yet
   * - R8
     - A TRST pulse with TCK stopped, which IEEE 1149.1 allows, did not reset a TAP built from synchronous-reset flops.
     - Medium
     - The unscanned TAP flops take ``jtag_trst_n`` as an asynchronous reset.
     - ``+test=resets`` (TRST alone in mid-traffic, then a scan from the first TCK), ``+test=mbist_abort`` (TRST with TCK stopped during the March test)
   * - R9
     - Draining before holding the ports never ended under steady traffic, and a post in the skid buffer or the write path could land during March C- or after the flush.
     - Serious
     - A run holds the ports, drains the post path, the descriptor writes, the loop and the completions, then flushes, then starts March C-.
     - ``+test=mbist`` (run started under saturating traffic with full tiles)
   * - R10
     - With the start bit still set, the return to function started a second run, which erased the result before the TAP could read it.
     - Serious
     - A run starts on a change of the synchronized start bit against a copy that every reset reloads. The result is kept until the next start, and a core or TAP reset aborts a run in any phase.
     - ``+test=mbist`` (no second run after the status read or the core reset), ``+test=mbist_abort`` (core reset during a run, TAP reset during the drain)
   * - R11
     - Done and fail crossed to ``tck`` in separate synchronizers, so a capture could read done set with fail still clear.
     - Medium
     - Only done is synchronized. The result bits are stable before done rises and are read as data qualified by it.
     - ``+test=mbist`` (status polled with the TCK phase swept against ``clk``). The fault bench ``+test=mbist_fault`` with a stuck cell, and a coupling fault first seen at the last read, in the last address of the last macro with the TCK phase swept
   * - R12
     - An MBIST run discarded every posted receive and nothing told firmware.
     - Medium
     - The sticky bit EVENTS.MBIST_DISCARD.
     - ``+test=mbist`` (run with live entries sets EVENTS.MBIST_DISCARD), ``+test=mbist_abort``
   * - R13
     - With the divider bypassed in capture, the AXI4-Lite paths had 1176 - 940 - 35 = 201 ps, which an RVT flop and port buffer miss by about 58 ps, and the fall of ``scan_en`` was timed in no mode.
     - Serious
     - ``clk`` feeds the AXI4-Lite engine only while shifting, the divider runs in capture, capture is launch-on-capture, ``scan_en`` is timed at shift speed, and ``s_axil_phase`` is a register at its pin.
     - Sign-off timing of capture and shift at both corners, not run yet
   * - R14
     - A ``test_mode`` port did not let the TAP run scan, and leaving test mode with scan data in the state was undefined.
     - Medium
     - The SCAN instruction sets test mode and a TAP reset clears it. Test mode changes only under the core and AXI4-Lite resets, and traffic resumes only after all three.
     - ``+test=tap`` (SCAN entered under the core and AXI4-Lite resets, left by TRST and by a TMS reset, then all three resets and traffic). Chain shift simulation that enters scan through the TAP, not run yet
   * - R15
     - Only the tiles were gated, so about 1,800 top flops were clocked in every cycle and idle power came to 20 to 28% of full load against 15%.
     - Serious
     - Every top register group is gated on its own activity, with a test enable, and leakage is counted.
     - Idle and workload power of the final netlist and their ratio, not run yet
   * - R16
     - At 0.12 um2 per cell the tile came to 2,760 um2, while its 5,160 CAM flops alone take 1,881 um2.
     - Serious
     - The tile is estimated by cell class at 3,460 um2 or more, a 77 um core and an 80 um tile, and the die at about 358 by 218 um.
     - Runs "Tile size" and "Tile placement": 23,148 cells at 48 entries, a 92.3 um tile, and a die of 407.4 by 243.0 um
   * - S1
     - A TAP reset alone could start an MBIST run, because the start bit and the TAP reset cross in separate synchronizers that may resolve a cycle apart.
     - Serious
     - A run starts only on a 0 to 1 change of the synchronized start bit, so the clearing of the start bit by a TAP reset never starts one.
     - ``+test=mbist`` (TRST after a finished run with the start bit set starts no run and loses no receive)
   * - S2
     - A TAP reset during MBIST was treated as a core reset, so it dropped accepted completions and cleared the sticky discard bit.
     - Serious
     - Before the flush a TAP reset only cancels the run and releases the ports. After it the register file and its events are kept.
     - ``+test=mbist_abort`` (TRST during the drain with a completion held by ``cpl_ready`` low)
   * - S3
     - The capture IR analysis could pick a random scan load in which neither the scanned reset synchronizer stage nor the flush register is asserted, and so miss the load that opens every clock gate.
     - Serious
     - The capture power analysis runs at both levels with those two asserted and the other scan bits random, and the grid is sized for that load.
     - Capture power and IR runs of the layout at both levels, not run yet
   * - S4
     - ``s_axil_phase`` seemed to have only 201 ps after the insertion delay of the tree.
     - Medium
     - None to the plan. Port budgets count from the mean clock arrival, so the insertion delay cancels and 201 ps remain for the clock-to-output and the buffer, provided the phase register is clocked within the window of the clock check around the mean.
     - Run "Top placement": +1.1 ps at placement with ideal clocks, +0.5 ps after the chains were joined. Sign-off timing of every mode after the clock tree decides it, not run yet
   * - S5
     - Two capture pulses never test a path inside the AXI4-Lite slave, which takes every second ``clk`` edge.
     - Medium
     - Patterns for the slave use three pulses, with the divider loaded so that ``axil_clk`` passes the first and the third.
     - Test procedure for the test controller in the section "Test controller" of *Zeya-TMU integration*, no run yet
