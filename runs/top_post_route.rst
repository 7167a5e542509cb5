Top post-route round and the bench's AXI4-Lite reset model
==========================================================

The third one-corner trial (run "Top on the signed-off tile, third one-corner trial") left the top with two kinds of miss that its own flow never saw: gate-level simulation of the final netlist failed from one random start, and the ECO's routing moved the paths that its repair had met. This record covers the cause of the first, the stage added for the second, and the sign-off of the result.

Gate-level simulation from the random start seed2
-------------------------------------------------

All 11 bench runs on the final netlist failed from ``+verilator+rand+reset+2 +verilator+seed+2`` with ``BENCH FAIL s_axil_phase low during the AXI4-Lite reset or at the edge after it (edge 4)``. The bench was built again outside sign-off, from the same flattened netlist and Verilator command, with a print of the divider's four flops and of the bench's reset model at each of the first twelve ``clk`` edges:

.. code-block:: text

   edge 1: divider 1 phase_reg 1 sync1 1 sync2 1 | pin phase 1 aresetn 0 | model s0 0 s1 0 now 1 edges 0 armed 0
   edge 2: divider 0 phase_reg 0 sync1 0 sync2 1 | pin phase 0 aresetn 0 | model s0 0 s1 0 now 1 edges 1 armed 0
   edge 3: divider 1 phase_reg 1 sync1 0 sync2 1 | pin phase 1 aresetn 0 | model s0 0 s1 0 now 1 edges 2 armed 0
   edge 4: divider 0 phase_reg 0 sync1 0 sync2 0 | pin phase 0 aresetn 0 | model s0 0 s1 0 now 1 edges 3 armed 0
   BENCH FAIL s_axil_phase low during the AXI4-Lite reset or at the edge after it (edge 4, time 4998)

From this start both synchronizer stages power up released (1). The first ``axil_clk`` edge takes the low reset into the first stage, the second into the second stage, and only then is the divider held high, so ``s_axil_phase`` alternates through edge 4 and stays high from edge 5. That is the behaviour that the interface document gives for an AXI4-Lite reset (section "Resets": in reset from edge a + 4, where a is the first ``axil_clk`` edge that samples the reset low). The bench's model of the synchronizer started with both stages in reset, so it took the reset as in effect from the first edge and armed its checks at edge 4. The design is right and the bench was wrong: it now starts its model released (5fc96a8), so it passes the reset at the second edge that ``s_axil_phase`` marks, as the design does. With the same print, the model then arms at edge 9 and the run goes on:

.. code-block:: text

   edge 6: divider 1 phase_reg 1 sync1 0 sync2 0 | pin phase 1 aresetn 0 | model s0 0 s1 0 now 1 edges 1 armed 0
   edge 9: divider 1 phase_reg 1 sync1 0 sync2 0 | pin phase 1 aresetn 0 | model s0 0 s1 0 now 1 edges 4 armed 1

The workload passes on that final netlist from ``seed2``, ``seed1``, ``seed3`` and all ones (``BENCH PASS`` in each), and ``signoff run signoff/tmu_top.toml --only lock,design,bench`` passes on the RTL. Every run of the bench at both levels starts with 13 ``clk`` cycles of AXI4-Lite reset, which covers the model's eight edges to arming.

The tile's sign-off reads the same bench, so it ran again on the unchanged tile layout after the change (``signoff run signoff/tmu_tile.toml -j 6``, 30 min): SIGNOFF PASS, every check, setup +0.0063 ns and hold +0.0041 ns as before.

Why the routed ECO missed what its own timing met
-------------------------------------------------

The flow's own extraction of the third trial's final layout, timed at SS in one session (``top_repair_corner.tcl``, report step), gives exactly the sign-off's figure, setup -36.4 ps on 17 endpoints. The ECO times its repairs on the wires that it extracted before them and then legalizes and routes the changed cells together with every net within 1 um of them (121 nets and 1,488 neighbours in the third trial), so the nets of the tree's column registers came out longer than they were timed. Nothing in the flow timed the routed result.

The post-route round
--------------------

A new stage, ``6_6_post`` (``flow/top_eco_post.tcl``), runs after the ECO where a level names it, and the final views are written from it. It extracts the routed ECO, times every mode at both corners one session each, sizes the slew drivers, sizes the slowest stage of every path within a setup margin at SS, repairs hold mode by mode at FF and SS, times every mode again, and routes the changes as the ECO does. Three things shaped it:

- ``repair_timing -setup`` stopped OpenROAD with signal 11 in the global router on the routed ECO, once at its first buffer removal (``UnbufferMove``, in ``GlobalRouter::getPinGridPositions``) and once at its first resize with buffering and removal turned off (``VTSwapSpeedMove``, in the global router's database callback). ``replace_cell`` in the same state did not. The sizing is therefore a script of its own (``flow/top_post_size.tcl``): on each failing path it takes the stage with the largest delay from a cell's input to the next cell's input, sizes that cell one step up, times the path's endpoint again, and keeps the size only where the endpoint gains. Sizing the hold buffers behind ``s_axil_aresetn`` made that input slower (-36.6 to -65.7 ps), because the larger inputs load the port's 100 um of wire, which is why the check is there.
- The slew step may now size scan flops, which the flow places itself: it had stopped on ``u_min_tree.column_seq[170]_reg``, a SDFHx1 driving the only slew violator in the tree. In the ECO of this run it sized ``column_seq[192]_reg`` to SDFHx2.
- The ECO's sessions shared their net lists and parasitics files between rounds; each round's preparation now names them after its output and extracts its own input (``flow/extract_stage.tcl``), and the router's pin messages are read from the log of the session that routes.

Since those scripts are also inputs of the tree and ECO stages, the tree stage ran again (same database, so routing was kept) and the ECO ran again (4,590 s beside other runs, 204 delay cells in its clock round, 125 nets changed and 1,541 neighbours unrouted, 0 markers).

The round ran twice on the same routed ECO. The first, with a 5 ps margin (flow of 77721ee), sized 18 cells in three rounds, 16 of them the AO21x1 gates that drive the tree's column registers (``_17019_`` into ``column_seq[249]``: -29.9 to +33.0 ps), and its own timing left only ``s_axil_aresetn``. Its routing then moved ``column_seq[220]``, whose AO21x1 drives 13.5 fF, from inside the margin to -10.6 ps in sign-off's slack check, so the margin became 20 ps (2615a41). The second run (2,133 s, flow of 77721ee with that margin; the later merge of the flow reading pass changes no stage's output and was not in that build):

.. code-block:: text

   before the round (the routed ECO, extracted)
   REPAIR report SS func: setup WNS -36.6 ps, TNS -188.2 ps, 18 failing; hold WNS 10.4 ps, TNS 0.0 ps, 0 failing
   REPAIR report FF func: setup WNS 60.7 ps, TNS 0.0 ps, 0 failing; hold WNS 0.3 ps, TNS 0.0 ps, 0 failing
   Size round 1: 52 paths within 20 ps, 30 cells sized
   Size round 2: 13 paths within 20 ps, 5 cells sized
   Size round 3: 5 paths within 20 ps, 1 cells sized
   Size round 4: 4 paths within 20 ps, 2 cells sized
   Size round 5: 4 paths within 20 ps, 0 cells sized
   REPAIR size SS func: setup WNS -36.6 ps, TNS -36.6 ps, 1 failing; hold WNS 10.4 ps, TNS 0.0 ps, 0 failing
   [INFO RSZ-0032] Inserted 5 hold buffers.           (FF, func; no other mode or corner needed any)
   after the round, every mode (reports/post_modes.txt): SS setup -36.6 ps on s_axil_aresetn alone, hold +10.4 ps;
   FF setup +60.7 ps, hold +4.0 ps; shift +977.3 / +10.9 ps at SS and +1074.0 / +4.0 ps at FF
   ECO: 43 cells changed, 125 nets changed, 1548 neighbouring nets unrouted as well
   Router markers after the ECO: 0

The slack and electrical checks of sign-off on the result (``--only slack,electrical -j 8``, 4 min):

.. code-block:: text

   fail setup/func/SS: -0.035974 ns (at least 0), s_axil_aresetn to u_control.u_clock_div.u_reset_sync.first_stage_reg/D; 1 of 6558 endpoints miss
   fail pending/hold/*: nothing fails under the pending row tmu_top:slack:hold/*: remove the row
   fail slew/func/SS: 9 pins over; worst wire9636/A 0.3645 ns (at most 0.32), wire9639/A 0.3546 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst wire9639/A 0.3219 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=-0.035974 hold_slack_ns=0.00331

Tile 3's results, the paths inside the tree, the scan-path hold and the tree's slews are closed. What is left is the input ``s_axil_aresetn`` and the nine port-fed slews, both with their causes and attempts in ``signoff/pending``.

``s_axil_aresetn``
------------------

The input's budget is counted from the clock arrival at a reference register near the mean (``u_desc_store.stage_descriptor[86]_reg``). Timed alone at SS on the final layout, the path gets no reconvergence credit at all, in func, where it is captured on ``axil_clk``, and in shift, where both ends are on ``clk``; a register path from the same reference register gets 62.3 ps. Both ends share the trunk, its ten delay buffers and the register tree's centre buffer, about 0.34 ns at SS, so the 5% derate acts on that shared part twice:

.. code-block:: text

   func  s_axil_aresetn -> u_reset_sync.first_stage_reg/D       clock reconvergence pessimism  0.0000   slack -36.4 ps
   shift s_axil_aresetn -> u_reset_sync.first_stage_reg/D       clock reconvergence pessimism  0.0000   slack +8787.1 ps
   func  stage_descriptor[86]_reg -> write_data[86]_reg          clock reconvergence pessimism 62.3035   slack +962.0 ps

Setup at SS (-36.0 ps) and hold at SS (+10.4 ps) leave a window about 26 ps short, so no shift of the capture clock and no sizing closes it: the larger hold buffers that the sizing tried load the port's wire and slowed the input to -65.7 ps. Closing it needs less insertion on both ends at SS, which the tile's own insertion (331 ps at SS) sets for the whole unit.

Sign-off of the result, and what the machine's stop cut off
-----------------------------------------------------------

The full sign-off of this layout (``signoff run signoff/tmu_top.toml -j 6 --record``, with the pending rows of 1755bf0) was in its DRC check when the machine stopped and its build folder was lost, together with the layout itself (the stop cleared ``/var/cache``). Before the stop its console had shown PASS for lock, size, design, structure, equiv, grid, bench, parasitics, gatesim (22 of 22 bench runs on the final netlist, from all three random starts and all ones), power, lvs, exceptions, clocks, constrained, sdc and ir. Its record (``runs/signoff.csv``) holds the figures of its slack and size checks: setup -0.035974 ns, hold +0.00331 ns, 2,879.0 um2 of cells and 407,881 um of wire. DRC, routing, slack and electrical had not printed a verdict, so the run gives no verdict, and the routing and DRC of this layout are known only from the router (0 markers).

The project's checks on the final netlists that had ended before the stop all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make chains``
     - 72 chains of 895 to 896 flops, 88 lockup latches
   * - ``make vt_mix``
     - SLVT 0.0% of 257,545 cells
   * - ``make reset_xsim``
     - passes its three cases (32 s)
   * - ``make scan_shift_sim``
     - passes (263 s)
   * - ``make mbist_netlist_sim``
     - passes fault-free and finds the stuck cell (390 s)
   * - ``make axil_capture_sim``
     - passes, launch at pulse 1 and capture at pulse 3 (252 s)

Flat timing (``make flat_timing`` with the parasitics of the slack run above) had reported part of its sessions: setup at SS in mbist -47.3 ps on 2 endpoints, and in capture a new miss of -5.2 ps from the steering unit's ``g_free[3].lane_reg`` to the enable of tile 3's clock gate. It did not end, so the flat-timing figures of the third trial stand in ``signoff/pending`` with that partial reading beside them. Clock skew, the power loads, idle power and IR had not run. All of these, and the sign-off, run again on the layout of the release run, which rebuilds this layout from committed files (the flow of 2615a41, whose later merge of the reading pass was seen to give the same floorplan, stitched netlist and global route).
