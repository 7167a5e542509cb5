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
