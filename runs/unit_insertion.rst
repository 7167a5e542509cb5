Unit clock insertion for the AXI4-Lite reset window
===================================================

``s_axil_aresetn`` is the one endpoint that keeps the top from SIGNOFF PASS (-0.0468 ns at SS in the top rebuilt at 24b3e99, run "Top south ports routed over the tiles"). This record reads the path's window term by term, names the term that a layout can change, the clock insertion of the whole unit, and gives the two changes made for it: a shallower root in the tile's tree, and an ECO clock round that takes its trunk offset off the top's own delay chain instead of adding delay to the tiles' trunk.

The path's window
-----------------

The input is budgeted 940 ps after ``clk`` at the pins, counted from the register nearest the unit's mean arrival (``at_mean_arrival``, here ``u_complete.tail_data[50]_reg``), and captured by the first flop of the two-flop synchronizer on ``axil_clk``. From sign-off's reports at 24b3e99 (func, SS):

.. code-block:: text

   setup: launch reference 638.6 ps (late), capture 542.3 ps (early), data 134.4 ps, setup 17.1 ps, uncertainty 35 ps: -46.8 ps
   hold:  launch reference 551.4 ps (early), capture 628.1 ps (late), data 125.0 ps, hold 17.4 ps, uncertainty 8 ps: +22.9 ps

Setup plus hold is the window that no placement of the capture clock and no delay on the input can change:

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Cycle less the input budget (1,176 - 940)
     - +236.0
   * - Uncertainty, setup and hold (35 + 8)
     - -43.0
   * - Setup and hold times of ``DFFHQNx1``
     - -34.5
   * - Launch reference's clock, late less early
     - -87.2
   * - Capture clock, late less early
     - -85.8
   * - Data path, late less early
     - -9.4
   * - Window
     - -23.9

The two clock terms are 13.7% of each latency: the 5% derate acts on both whole latencies, since OpenSTA gives an input delay counted from a reference pin no reconvergence credit, and the slower edges of the derated cells add the rest. Each picosecond taken off the unit's insertion, at both ends, opens the window by about 0.27 ps. The reference register sits at the mean of the top's registers, and the capture flop's branch is balanced to that mean, so both ends follow the insertion of the whole unit. The top balances its own registers against the tiles (``TILE_CLOCK_SS``), so the unit's insertion is the tiles' trunk plus the tile's own insertion: 235 ps to the tiles' pins and 331.1 ps inside the tile at SS, in the 24b3e99 build.

Where the insertion was
-----------------------

The tile's clock path at SS to an entry register (sign-off of the tile at 2a928f4):

.. code-block:: text

   clk (in)                                            19.1
   clkbuf_0_clk/Y (BUFx12f)                            51.7
   clkbuf_1_0__f_clk/Y (BUFx12f)                       73.7
   u_clock_gate.u_icg/GCLK (ICGx3, root gate)         109.2
   clkbuf_0_g_entry[0].u_entry.clk/Y                  144.5
   clkbuf_1_0__f_g_entry[0].u_entry.clk/Y             180.2
   clkbuf_leaf_1_g_entry[0].u_entry.clk/Y             224.5
   g_entry[5].u_entry.u_clock_gate.u_icg/GCLK         256.6
   (three levels of the entry's own subtree)          ~365

The builder treats the root gate as the one sink of the port's net and gives it two buffers of its own (55 ps), then starts the gated branch with one buffer that drives only the next level's two (35 ps). In the top, the port is driven by a BUFx12f of the tiles' trunk, so none of the three buffers is needed for drive.

The top's part: in the 24b3e99 build the ECO's clock round first brings every leaf group of the top up to the latest one, which moves the top's mean 27 ps later, and then sets the trunk offset by adding two delay cells ahead of the tiles' trunk (51.5 ps at SS), which delays every register of the unit. Taking the same two cells off the register trunk's delay chain gives the same offset 47 ps lower.

Tile: the tree stage's trials
-----------------------------

Each trial ran the tile's tree stage alone (``make -f flow/flow.mk LEVEL=tmu_tile cts`` in a copy of the tile's build folder, 4 threads, about 150 s), on the same placement. Figures are the stage's own report on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion mean at SS
     - at FF
     - Setup (SS) / hold (FF)
   * - The flow before (the release tile's tree stage)
     - 349.7 ps
     - 184.7 ps
     - +26 / +3 ps (2 hold endpoints failing)
   * - Port drives the root gate (two buffers out)
     - 306.3 ps
     - 161.3 ps
     - +26 / +3 ps
   * - and ``-macro_clustering_size 16 -macro_clustering_max_diameter 60``
     - 318.0 ps
     - 166.4 ps
     - +11 / +6 ps
   * - and also ``-sink_clustering_size 30 -sink_clustering_max_diameter 60``
     - 321.9 ps
     - 168.4 ps
     - +13 / +4 ps
   * - Port drives the root gate, the gate drives the first level (ICGx3)
     - 285.5 ps
     - 149.7 ps
     - +24 / +5 ps
   * - the same with the root gate as ICGx5
     - 282.2 ps
     - 149.3 ps
     - +27 / +5 ps
   * - and each entry gate drives its subtree's second level (ICGx3)
     - 312.4 ps at the tree's build
     - 159.6 ps
     - not run on
   * - the same with entry gates as ICGx4
     - 302.1 ps at the tree's build
     - 155.8 ps
     - not run on

The builder's clustering options made the tree later, and an entry gate is slower driving four buffers than its buffer is. The flow takes the sixth row (caf0e9a): ``flow/cts.tcl`` takes out the builder's buffers between the port and the root gate (``CTS_DIRECT_ROOT_GATE``) and the one below it (``CTS_BELOW_ROOT_GATE``), and sizes the root gate to ``CTS_ROOT_GATE_CELL`` = ICGx5. The ungated registers' delay chain is then cut back by the stage as before, two cells more than in the release tile.

A first version named the buffer below the gate by a pattern, which matched nothing because of its brackets, and ``remove_buffers`` with no instance removed all 3,034 buffers of the design. The stage now names the buffer by its timing object and fails if it finds none.

Tile rebuild
------------

``make tile-layout THREADS=10`` at caf0e9a, from the tree stage (the stages before it unchanged): tree 136 s, global route 316 s, detailed route 2,923 s (0 markers; 3 markers from the 12th to the 63rd iteration), ECO 631 s, finish 66 s, views 41, 35 and 35 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release tile (3648931)
     - Rebuilt tile (caf0e9a)
   * - Insertion in the views, SS / TT / FF
     - 331.1 / 233.6 / 178.8 ps
     - 268.1 / 189.9 / 145.8 ps
   * - Final stage's timing: setup at SS, hold at FF
     - +0.006 / +0.004 ns (release run)
     - +0.017 / +0.003 ns
   * - Registers' insertion at SS, mean, earliest to latest (final stage)
     - 343.7, 321.2 to 380.7 ps
     - 278.7, 255.3 to 309.3 ps
   * - Cells, cell area (final stage)
     - 29,498, 5,330.7 um2
     - 29,279, 5,311.1 um2

Top: the ECO clock round's trial
--------------------------------

The round's new trunk choice was tried on the 24b3e99 top with the release tile (``make -f flow/flow.mk LEVEL=tmu_top eco`` in a copy of that build's folder, 4 threads, 25 min). It chose the same offset as before (two cells) and took them off the register trunk's chain instead. The ECO's own timing of its result (its extraction, func at SS):

.. list-table::
   :header-rows: 1

   * - ECO
     - ``s_axil_aresetn`` setup
     - hold at SS
     - Window
     - Unit mean at SS after the clock round
   * - 24b3e99: two cells ahead of the tiles' trunk
     - -32.3 ps
     - +8.8 ps
     - -23.5 ps
     - 595.8 ps
   * - One chain cell taken out (the resizer refused the other)
     - -29.1 ps
     - +11.4 ps
     - -17.7 ps
     - 575.4 ps
   * - Two chain cells taken out (403ba20)
     - -26.0 ps
     - +14.8 ps
     - -11.2 ps
     - not measured

The window opened by 0.27 ps for each picosecond off the unit's insertion, as read above. The resizer refuses to remove a buffer whose load is a dont_touch cell (RSZ-0097) and says so only as a warning; the round now frees the chain and the register trunk's centre for the removal, keeps them again after it, and fails if any chosen cell is still there.

Top rebuild on the rebuilt tile
-------------------------------

``make top-layout THREADS=8`` at 403ba20 (the tile of caf0e9a, whose views changed, so the top ran from its floorplan): floorplan 10 s, grid 46 s, global placement 181 s, tree 267 s, global route 133 s, detailed route 784 s, ECO 1,805 s, post-route round 938 s, finish 47 s. The tree script's trunk balance needed eight register-trunk cells where it had taken eleven on the release tile. The ECO's clock round (``reports/eco_clock.txt``):

.. code-block:: text

   before at SS: top registers mean 515.9 ps, tiles' pins 230.0 ps + insertion 268.1 ps, trunk delay cell 23.9 ps
   after 296 leaf cells at SS: top registers 533.4 to 572.7 ps, mean +52.2 ps from the tiles' (+17.8 before); tiles' registers 464.2 to 537.0 ps
   trunk: 3 delay cells on the tile trunk, unit skew 75.5 ps at the worse corner (target 80 ps), 13.9 ps from the target offset over both corners
   register chain: 7 cells, 3 taken out next to the centre's driver (clkregister_delay67593 clkregister_delay57592 clkregister_delay47591)

The unit's mean arrival at SS on the post-route round's extraction is 479.3 ps (595.8 ps after the clock round of the 24b3e99 build). ``s_axil_aresetn`` and one more port path, both at the south pins of the central gap, each with 100 um of M7 between pin and spine:

.. list-table::
   :header-rows: 1

   * - Timing
     - ``s_axil_aresetn`` setup / hold at SS
     - ``s_axil_phase`` setup at SS
   * - ECO's own, after its repairs
     - -7.4 / +14.6 ps
     - -10.8 ps
   * - Post-route round, on the routed ECO before its repairs
     - -7.6 / +13.6 ps
     - not read
   * - Post-route round, after its sizing and hold repair
     - -7.6 / +13.6 ps
     - -8.0 ps
   * - Sign-off (``signoff run signoff/tmu_top.toml -j 8``, stopped after its timing groups)
     - -9.9 / +11.5 ps (FF hold +11.9 ps)
     - -5.3 ps

Against the 24b3e99 build the input's window in sign-off went from -23.9 to +1.6 ps. Sign-off's slack group failed on these two paths only (6 of 84 items: setup and output setup in func, capture and mbist at SS); every group that had run before it was stopped passed (lock, size, structure, crossings, design, grid, parasitics, placement, electrical, corners, equiv, bench, power, macros, routing, coverage, rtl, gatesim).

Both misses are at registers whose clock the ECO set for the unit's skew and not for their pins. ``s_axil_phase_reg`` sits 23.6 ps after the mean, behind four delay cells of its own (two from the tree's early-leaf balance, two from the clock round), and its output budget counts from the mean. The synchronizer's setup and hold at SS were 21 ps apart.

The port registers' session
---------------------------

``flow/top_port_clocks.tcl`` is a session of the post-route round on the round's extraction. It runs after the round's sizing and hold repair, and the hold repair runs again after it (6295440):

- An FF session writes each input's hold at FF.
- A session at SS tries the changes and writes their list. For an output port that misses setup, the delay cells that serve the launching register alone are sized to ``PORT_FAST_CELL`` (BUFx12f LVT), nearest the register first, until the miss and ``PORT_MARGIN_PS`` (10 ps) are covered or the register would lead the mean by more than ``PORT_LEAD_LIMIT_PS`` (40 ps; sign-off's limit on port registers is 58.8 ps). For an input port that misses setup at a flop's D pin, the capturing flop takes its LVT twin where that widens its window. Then, one change at a time, a hold buffer on the path or the leaf buffer that drives the flop's clock pin is resized to a cell of ``PORT_DATA_CELLS``, or a hold buffer is removed (once in all, judged by its delays on the two paths), whichever makes the lesser of setup and hold at SS largest. A change must leave the estimated hold at FF (the FF session's figure less ``PORT_FF_RATIO`` = 0.7 times what the changes take off the hold at SS) at ``PORT_FF_HOLD_PS`` = 4.5 ps or more, just above the round's hold margin at FF.
- Later sessions make the changes, at most one removal a session.

A trial run on the 403ba20 build's ECO database, before the round's sizing:

.. code-block:: text

   Port registers: u_control.u_clock_div.u_reset_sync.first_stage_reg as DFFHQNx1_ASAP7_75t_L: setup -4.0 ps, hold 15.2 ps
   Port registers: s_axil_aresetn hold at FF 11.6 ps before the trials
   Port registers: clkdivided_2_111119 as BUFx2_ASAP7_75t_R: setup 3.4 ps, hold 6.2 ps
   Port registers: hold11131 as BUFx6f_ASAP7_75t_L: setup 4.1 ps, hold 5.7 ps
   Port registers: u_control.u_clock_div.u_reset_sync.first_stage_reg captures s_axil_aresetn: setup 4.1 ps, hold 5.7 ps, hold at FF about 5.0 ps
   Port registers: s_axil_phase_reg launches s_axil_phase at +23.6 ps from the mean, 8.0 ps short: 3 delay cells as BUFx12f_ASAP7_75t_L (clkdelay_2_17578 clkeco_leaf_4410865 clkeco_leaf_4310864), 27.2 ps earlier, slack 22.4 ps

The synchronizer's first flop as LVT widens the window by 5.3 ps at SS (the setup and hold times of ``DFFHQNx1_ASAP7_75t_L`` against ``_R``; ``DFFHQNx2`` gave the same as its own Vt twin). A synchronizer's first stage resolves faster as LVT, and the SLVT share is unaffected.

Trials that were dropped on the way, all on the same database:

- A delay cell ahead of the synchronizer's clock pin. It costs window, since its own delay is derated too: the best cell left setup +3.0 ps and hold -0.7 ps.
- Resizing the hold buffers without removing one: setup -1.3 ps, hold +13.4 ps.
- Removing one hold buffer and resizing the rest, with no bound on the hold at FF: setup +7.2 ps and hold +7.5 ps at SS in the session, after which the round's hold repair at FF put a buffer back on the path and left setup at -13.7 ps.
- Removing the output register's own delay cell, which gave +23.6 ps on ``s_axil_phase``. With that and the hold buffer both removed, the next session's hold repair stopped OpenROAD at its first new cell (signal 11 in ``dbInst::create``). Probes on copies of the ECO database, each writing one change in a session of its own and then making 50 cells in a new session, found the fault: any one removal, and any number of resizes, left a database that takes new cells. Two removals, in one session or in two, did not. Trial cells made and destroyed, and buffers bypassed and restored, in the session of the trials stopped it too, as did ``insert_buffer`` after ``remove_buffers`` in one session. This was not reduced further and is not reported upstream.
- The session before the round's sizing. It took ``hdr_valid`` into the steering unit's clock gate (-2.9 ps before the sizing) for a port register and delayed the gate's clock. It now runs after the sizing, on flops' D pins only.
- Larger trunk buffers (BUFx16f, BUFx24) at the trunks' root, centres and halves, timed in a probe of the ECO database: the unit's mean arrival rose from 479.3 to 482.2 and 496.4 ps, since each larger input loads the stage before it.
- The trunk's root beside the clock pin, to drive the 100 um wire up the central gap. The gap between the south tiles has no rows, and the root came out of legalization at the spine's edge.

Final build and sign-off
------------------------

``make top-layout THREADS=8`` at 6295440 on the 403ba20 folder ran the post-route round again (1,220 s) and the stages after it. Its port registers' session:

.. code-block:: text

   Port registers: s_axil_aresetn hold at FF 11.6 ps before the trials
   Port registers: clkdivided_2_111119 as BUFx2_ASAP7_75t_R: setup 3.4 ps, hold 6.2 ps
   Port registers: hold11131 as BUFx6f_ASAP7_75t_L: setup 4.1 ps, hold 5.7 ps
   Port registers: 6 of 6 changes made
   REPAIR ports SS func: setup WNS 4.1 ps, TNS 0.0 ps, 0 failing; hold WNS 5.7 ps, TNS 0.0 ps, 0 failing

The round's hold repair after it left setup at +4.1 ps and hold at +5.7 ps at SS and +4.0 ps at FF, with no failing endpoint in any mode.

Sign-off, ``signoff run signoff/tmu_top.toml -j 8 --record --out build/signoff/tmu_top.final`` at b083782 (``signoff/pending`` without the row of ``s_axil_aresetn``, which an earlier run of the same databases flagged as stale): SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (the run wrote ``runs/signoff.csv``). The project's checks ran on the same databases and on the parasitics that an earlier sign-off run of those databases had written (``build/signoff/tmu_top/parasitics``; that run was stopped once it had flagged the stale pending row).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top rebuilt at 24b3e99 (release tile)
     - Final build (tile caf0e9a, top 6295440)
   * - Sign-off of the top
     - OPEN, slack on ``s_axil_aresetn``
     - PASS
   * - ``s_axil_aresetn`` setup / hold at SS, hold at FF
     - -46.8 / +22.9 ps, +17.4 ps
     - +6.2 / +6.4 ps, +9.3 ps
   * - Window of that path at SS (setup plus hold)
     - -23.9 ps
     - +12.6 ps
   * - ``s_axil_phase`` setup at SS
     - not read
     - +20.3 ps
   * - Worst setup, worst hold
     - -0.0468 ns, +0.0043 ns
     - +0.0062 ns, +0.0037 ns
   * - Worst slew
     - 0.2684 ns at SS
     - 0.2975 ns at SS
   * - Unit mean arrival at SS (``make clock_skew``)
     - about 600 ps
     - 497.1 ps
   * - Unit clock skew, SS / FF
     - 93.3 / 80.2 ps
     - 78.3 / 60.6 ps
   * - Flat timing, setup at SS
     - -62.3 ps, 2 endpoints
     - -17.1 ps, 1 endpoint (``s_axil_aresetn``)
   * - Flat timing, hold at SS / FF
     - +15.2 / +4.1 ps
     - +19.5 / +3.1 ps
   * - Tile's views against flat timing, worst
     - +36.4 ps (early clock-to-output at SS)
     - +34.2 ps (early clock-to-output at SS)
   * - Power, workload / capture / idle (``make power_loads idle_power``)
     - 8.855 / 256.659 / 1.174 mW, idle 13.26%
     - 8.618 / 254.633 / 1.081 mW, idle 12.54%
   * - Static IR drop (``make ir_drop``)
     - 2.60% (tile 7 VSS); tile alone 0.80%, top 1.82%
     - 2.60% (tile 7 VSS); tile alone 0.79%, top 1.82%

Chains (72 chains of 895 to 896 flops, 85 lockup latches), scan shift through every chain, the shift on a swapped chain (fails as it must), March C- on the final netlist, the AXI4-Lite capture, the Vt mix (0% SLVT, 6.5% LVT) and the four-state reset (3 cases) pass. The first runs of the netlist simulations and the power loads stopped in Verilator, since the clock gate models lacked the tile's new ICGx5 root gate; with the model added (b083782) they ran as above.

Not done: a build from a clean checkout of the present commit, and a ``--release`` run of either level.
