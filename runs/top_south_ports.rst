Top south ports routed over the tiles
=====================================

The release build (run "Release 1.0") left five slews over the 0.32 ns limit at SS and one at TT, all on the input of the first buffer behind a south-edge input port. The pending row took each of those nets for about 100 um of M7 straight from the port to the spine. A read of the routed nets showed otherwise, and this record gives the cause, the fix and the rebuild of the top from global routing.

What the ports' nets were
-------------------------

A probe of the release build's final database at SS (its SPEF, the interface's BUFx4 on every input) listed each south-edge input port, the cell that it drives and the slew there. The first cell stands straight north of its port at the spine's south edge for all but ``scan_in[64]`` and ``scan_in[65]`` (12 and 16 um aside):

.. code-block:: text

   scan_in[65]   port_x 361.92  load wire9625 at 346.18 101.66  slew 0.3636 ns
   scan_in[14]   port_x  62.66  load wire9681 at  62.73 100.58  slew 0.3507 ns
   scan_in[64]   port_x 359.49  load wire9626 at 347.15 102.47  slew 0.3276 ns
   scan_in[18]   port_x  53.57  load wire9677 at  53.61 100.84  slew 0.3251 ns
   scan_in[33]   port_x 247.30  load wire9660 at 247.36 100.84  slew 0.3221 ns

The routed wires do not go north. ``scan_in[14]`` in the final DEF drops from its M7 pin to M4 at the die edge, runs 33 um east on M4 below the tile, 99 um north on M3 in the channel between tile columns 0 and 1, and 32 um back west on M2 along the spine's edge: 164 um, 4.9 kohm in the SS SPEF (R summed over its resistors) and 40 fF. ``scan_in[17]`` takes the same way on M6, M5 and M4 (3.3 kohm). The global route's guides of those nets in ``6_2_groute.odb`` are the same, so the detailed router only followed them.

Why the global router went round
--------------------------------

M7 had 723,116 track cells of resources in the release build's global route, about 27% of the 2.7 million that its tracks give over the die, which is the share outside the tiles (the tiles cover 69% of the die and the M7 straps take 30% of the rest). Over the tiles, only M7 is free of the tile's obstructions (M1 to M6), and M7 was the top routing layer. The global router counts such a layer as blocked over a macro. Experiments on the release build's ``6_1_cts.odb`` (global route alone, 25 s each, with the flow's layer adjustments):

.. list-table::
   :header-rows: 1

   * - Global router's range
     - M7 resources
     - Route of ``scan_in[14]``
   * - M2 to M7 (the flow)
     - 723,116
     - M4 along the die edge, M3 up the channel, M2 back
   * - M2 to M7, M7 adjustment 0
     - not read
     - the same
   * - M2 to M7, M3 and M5 fully reserved
     - not read
     - M6 along the die edge, M7 up the channel, M6 back
   * - M2 to M8, M8 fully reserved
     - 1,266,830
     - M7 straight north from the port to the spine's edge

With M8 in the router's range and its whole capacity reserved (adjustment 1.0), M7 over the tiles is open, no guide lies on M8, and the route ended with no overflow (443,070 um against 442,406 um).

The fix
-------

``flow/top_groute.tcl`` puts ``GROUTE_RESERVED_LAYER`` (M8, a setting of the top's global-route stage) into the global router's range with all of its capacity reserved, adds tracks on it where the floorplan made none, fails if any guide lies on it, and sets the routing layers back to ``MAX_ROUTING_LAYER`` before the database is written, so that the detailed router keeps to M7. The detailed router reads its layers from that setting, and the stages after global routing set it again when they load a database.

The first rebuild from global routing with only that change (``make top-layout THREADS=10``, stopped in the ECO) still had 76 south ports' nets with guides on M2 to M6 between the die edge and the spine, counted by the stage's new line ``south port nets routed in the channels`` (188 in the release build's global route). The nets that the stage's two slew repairs change are routed again incrementally, and an incremental route went round by the channels even with M8 in the range: a probe on the release build's final database that removed the wires of ``scan_in[14]`` and ``scan_in[17]`` routed both along the old detour, with M7 or M8 as the top layer. ``scan_in[15]`` came out at 5.2 kohm and 0.31 ns at SS in that rebuild's routed layout. The stage therefore routes the whole design once more after its repairs. In the second rebuild that left 58 such nets, each of them a port within about 25 um of a channel (``s_axil_rdata[7]`` to ``[31]`` at x = 92 to 119 um, ``scan_in[46]`` to ``[54]`` at 294 to 322 um, the JTAG pins and ``scan_en`` beside the central gap). Making the router keep M2 to M6 out of the channels and the edge strip by region adjustments, tried on the release build's ``6_1_cts.odb``, left 319 overflowing cells and sent ``scan_in[14]`` 38 um east along the die edge on M6, so it was not taken. ``grt::set_resistance_aware 1`` changed no route.

Slew at SS of the first cell behind each south-edge input port, from the same probe (SS SPEF of the routed layout before the ECO, ``6_4_fill.spef``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst
     - Next
     - Over 0.32 ns
   * - Release build, final (3648931)
     - ``scan_in[65]`` 0.3636 ns
     - ``scan_in[14]`` 0.3507 ns
     - 5
   * - First rebuild, routed, before the ECO
     - ``scan_in[15]`` 0.3078 ns
     - ``scan_in[10]`` 0.2822 ns
     - 0
   * - Second rebuild, routed, before the ECO
     - ``scan_in[50]`` 0.2038 ns
     - ``scan_in[54]`` 0.2033 ns
     - 0
   * - Second rebuild, after the ECO (``6_5_eco.spef``)
     - ``scan_in[7]`` 0.2270 ns
     - ``scan_in[69]`` 0.2243 ns
     - 0
   * - Second rebuild, final (``tmu_top_SS.spef``)
     - ``scan_in[69]`` 0.2243 ns
     - ``scan_in[4]`` 0.2197 ns
     - 0

The ECO's incremental routes are unchanged. In this rebuild its incremental route left 24 changed nets without a guide, so the ECO routed the whole design globally again, as it does in that case (``ECO: 24 nets without guides after the incremental route``). A later ECO that routes only incrementally could still send a changed port net round by a channel; the final layout's slews are the measure, and sign-off reads them.

The second rebuild
------------------

``make top-layout THREADS=10`` at a6d2b57 on a copy of the release build's folder: the tile's stages and the top's stages through the tree were kept (inputs unchanged), and the top ran again from global routing. Stage times: global route 152 s, detailed route 609 s (0 markers), fill 14 s, ECO 1,600 s (0 markers), post-route round 871 s, finish 37 s, views 68 s. The post-route round's own timing of its result left one endpoint, ``s_axil_aresetn``, at -51.1 ps at SS; hold was met in every mode at both corners (+4.0 ps at FF, +8.8 ps at SS).

Sign-off and the project's checks
---------------------------------

Sign-off of the rebuilt top, ``signoff run signoff/tmu_top.toml -j 8``, on the tile's release-build sign-off:

- With ``--record`` (run with ``signoff/pending`` as at a6d2b57): SIGNOFF FAIL, 27 passed, slack open, and electrical failed on one item only, ``nothing fails under the pending row tmu_top:electrical:*: remove the row``. Its figures are ``runs/signoff.csv`` (3c583d6).
- With the row removed (3c583d6), ``--out build/signoff/tmu_top.final``: SIGNOFF OPEN, 29 passed, slack open. The record check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (3648931)
     - Rebuild (a6d2b57)
   * - Sign-off
     - OPEN, slack and electrical
     - OPEN, slack only
   * - Setup at SS, worst (``s_axil_aresetn``)
     - -0.0560 ns
     - -0.0487 ns
   * - Hold, worst (FF)
     - +0.0042 ns
     - +0.0038 ns
   * - Slews over 0.32 ns
     - 5 at SS, 1 at TT (0.3636 ns)
     - none; worst 0.2783 ns at SS, ``u_min_tree.column_seq[224]_reg/SI``
   * - Wire length
     - 407,154 um
     - 400,100 um
   * - DRC, LVS, routing, IR in sign-off
     - pass
     - pass (DRC 1,769 s)
   * - Unit clock skew (``make clock_skew``), SS / FF
     - 76.4 / 64.1 ps
     - 85.0 / 70.3 ps
   * - Unit mean insertion at SS, earliest register
     - 604.7 ps, 571.2 ps
     - 582.7 ps, 545.4 ps
   * - Flat timing (``make flat_timing``)
     - fails: setup -64.3 ps at SS on 1 endpoint; hold met
     - fails: setup -36.0 ps at SS on 4 endpoints; hold -3.6 ps at SS, -0.1 ps at FF
   * - Power, workload / capture / idle (``make power_loads idle_power``)
     - 8.850 / 256.747 / 1.167 mW, idle 13.19%
     - 8.848 / 256.656 / 1.168 mW, idle 13.20%
   * - Static IR drop (``make ir_drop``)
     - 2.60% (tile 7 VSS)
     - 2.60% (tile 7 VSS); tile alone 0.80%, top 1.82%

Scan shift through every chain (``make scan_shift_sim``), the shift on a swapped chain, which fails as it must (``make scan_shift_sim_bad_chain``), March C- on the final netlist (``make mbist_netlist_sim``), the AXI4-Lite capture (``make axil_capture_sim``), the Vt mix (0% SLVT), the four-state reset (3 cases) and the chain definitions (72 chains of 895 to 896 flops, 87 lockup latches) all pass on the rebuilt netlists.

Flat timing
-----------

Flat timing, which times the tiles by their own cells and the SPEF of each level, fails on more endpoints than in the release build, though each by less than 8 ps but the first:

.. code-block:: text

   [SS func] setup all    -36.0 ps  u_control.u_clock_div.u_reset_sync.first_stage_reg/D (top) from s_axil_aresetn (top)
   [SS func] setup all     -7.5 ps  g_tile[3].u_tile/u_clock_gate.u_icg/ENA (tile3) from u_steer.g_free[3].lane_reg/QN (top)
   [SS func] setup all     -4.1 ps  s_axil_phase (top) from s_axil_phase_reg/QN (top)
   [SS func] setup crossing -1.9 ps g_tile[0].u_tile/u_clock_gate.u_icg/ENA (tile0) from u_steer.g_free[0].lane_reg/QN (top)
   [SS func] hold all      -3.6 ps  u_min_tree.column_seq[178]_reg/SI (top) from scan_in[28] (top)
   [SS shift] hold all     -0.1 ps  u_control.u_axil_slave.request_strobe_full_reg/D (top) from s_axil_wstrb[2] (top)
   [FF func] hold all      -0.1 ps  u_min_tree.column_entry[3]_reg/D (top) from g_tile[0].u_tile/res_entry[3]_reg/QN (tile0)

Sign-off meets all of these but the first: the path into tile 3's ``cmd_post_valid`` has +28.1 ps there and ``s_axil_phase`` +8.6 ps. Two things moved. Every tile's flops arrive 20 to 26 ps earlier than in the release build while the top's registers stay within 3 ps (``make clock_skew``, tile means 567.9 to 590.9 ps at SS against 593.7 to 610.6 ps, the top's 596.4 against 597.5 ps). That shortens the top's paths into the tiles and the tiles' results into the top, and it moves the unit's mean arrival, from which every port budget counts. The tree stage was kept, and a probe of both final layouts at SS (arrival at each cell of the trunk from ``clk`` to tile 0's pin) shows where it came from: the ECO's clock round put one delay cell (``clkeco_tile_1``, a BUFx12f) ahead of the tiles' trunk, where the release build's put two, and the trunk's centre buffer sees the clock at 62.8 ps against 83.2 ps. The round chooses the number of trunk cells that keeps the offset between the top's registers and the tiles closest to where it stood before the round, at both corners, among the counts that hold the unit's skew within 80 ps (``reports/eco_clock.txt``). Before the round, the offset was +2.5 ps at SS and -1.4 ps at FF in the rebuild, against +6.5 and +4.8 ps in the release build. One cell then kept it within 5.6 ps over both corners, and the release build's two cells had moved it by 22.3 ps, to about -8 ps at SS. The rebuild's round thus did what it is written to do. The paths across a tile's edge simply had less margin at the offset the tree had given than at the one the release build ended with. The tile's view, in turn, gives one setup figure at an input and holds no derate of the tile's own paths behind it. The enable of the tile's root clock gate sits behind the longest of them, which is why those paths read 35 ps apart. ``s_axil_aresetn`` reads better flat (-36.0 ps) than in sign-off (-48.7 ps), again through the mean arrival.

The third rebuild, below, moved that offset back on purpose.

The third rebuild: a lead of the top's registers over the tiles
---------------------------------------------------------------

The ECO's clock round now aims the tiles' trunk at an offset rather than at where the tree left it. The top's registers' mean is to lead the tiles' by ``ECO_TOP_LEAD_PS`` = 10 ps at SS, in the trunk cell's proportion at FF (24b3e99). The lead is for the two kinds of path that the tile's views read optimistically and that a lead helps: the top's paths into the tile's inputs (the root gate's enable, 35 ps apart), and the tile's results into the top at FF (early clock-to-output up to 16.8 ps late). It costs the other two directions, which sign-off times on the views and the post-route round repairs. ``make top-layout THREADS=10`` at 24b3e99 on the second rebuild's folder ran the ECO again (1,456 s, 0 markers) and the stages after it. The round's report (``reports/eco_clock.txt``):

.. code-block:: text

   target offset: -10.0 ps at SS, -5.5 ps at FF
   trunk: 2 delay cells on the tile trunk, unit skew 77.4 ps at the worse corner (target 80 ps), 14.6 ps from the target offset over both corners

Sign-off, ``signoff run signoff/tmu_top.toml -j 8 --record``: SIGNOFF OPEN, 28 passed, slack open. The record check was not applicable, since that run wrote ``runs/signoff.csv``. The project's checks then ran on the same databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second rebuild (a6d2b57)
     - Third rebuild (24b3e99)
   * - Sign-off
     - OPEN, slack only
     - OPEN, slack only
   * - Setup at SS, worst (``s_axil_aresetn``)
     - -0.0487 ns
     - -0.0468 ns (hold on that path +0.0229 ns at SS, +0.0174 ns at FF)
   * - Hold, worst (FF)
     - +0.0038 ns
     - +0.0043 ns
   * - Worst slew
     - 0.2783 ns at SS
     - 0.2684 ns at SS
   * - Unit clock skew, SS / FF
     - 85.0 / 70.3 ps
     - 93.3 / 80.2 ps
   * - Top's registers' mean against the tiles' (``make clock_skew``, SS)
     - 596.4 against 567.9 to 590.9 ps
     - 594.2 against 587.5 to 621.4 ps
   * - Flat timing, setup at SS
     - -36.0 ps, 4 endpoints
     - -62.3 ps, 2 endpoints
   * - Flat timing, hold
     - -3.6 ps at SS, -0.1 ps at FF, 3 endpoints
     - met: +15.2 ps at SS, +4.1 ps at FF
   * - Power, workload / capture / idle
     - 8.848 / 256.656 / 1.168 mW, 13.20%
     - 8.855 / 256.659 / 1.174 mW, 13.26%
   * - Static IR drop
     - 2.60%
     - 2.60% (tile 7 VSS)

Chains (72 of 895 to 896 flops, 87 lockup latches), scan shift and its bad-chain counterpart, March C- on the final netlist, the AXI4-Lite capture and the Vt mix (0% SLVT) pass again.

Flat timing's two misses:

.. code-block:: text

   [SS func] setup all    -62.3 ps  u_control.u_clock_div.u_reset_sync.first_stage_reg/D (top) from s_axil_aresetn (top)
   [SS func] setup all     -6.5 ps  u_steer.u_control_gate.u_icg/ENA (top) from post_valid (top)
   [SS func] setup all      3.9 ps  g_tile[3].u_tile/u_clock_gate.u_icg/ENA (tile3) from u_steer.g_free[3].lane_reg/QN (top)

Both are inputs budgeted from the mean clock arrival. With the tiles later, the unit's mean moved later and the budgets with it. Sign-off, whose mean comes from the views, gives ``post_valid`` +9.0 ps and ``s_axil_aresetn`` -46.8 ps. The tile 3 enable, the ``s_axil_phase`` output, the port-fed holds and the tile result at FF all pass flat now. The skew is 93.3 ps at SS, within the 100 ps limit but over the 80 ps the round aimed at: routing and the post-route round added 16 ps to its prediction. Three figures moved the wrong way: ``s_axil_aresetn`` reads worse flat, a new port input misses by 6.5 ps, and the skew margin fell to 6.7 ps at SS.
