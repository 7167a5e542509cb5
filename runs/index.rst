Runs
====

Each row is one run that decided something. Slack figures are at the SS corner for setup and at FF for hold, in ns. Runs before routing have no overflow or DRC figure. Trial mappings were made outside the flow, with Yosys and ABC at SS and OpenROAD buffering and repair with ideal clocks and no placement, so their slack is a relative measure only. Area is cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`tile_oldest_select` minimum tree
     - before 3e2dae3
     - tmu_tile, 40 entries
     - trial mapping
     - -0.247
     - not recorded
     - not run
     - n/a
     - n/a
     - 4,068 um2 (24,004 cells)
   * - :doc:`tile_oldest_select` age matrix
     - before 3e2dae3
     - tmu_tile, 40 entries
     - trial mapping
     - +0.293
     - 0
     - not run
     - n/a
     - n/a
     - 14,874 cells
   * - :doc:`tile_size`
     - before 3e2dae3
     - tmu_tile, 32 to 48 entries
     - trial mapping
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,027 to 20,049 cells
   * - :doc:`tile_place`
     - e003517
     - tmu_tile, 48 entries
     - detailed placement
     - +0.001
     - 0
     - +0.002
     - n/a
     - n/a
     - 4,657 um2 (23,388 cells)
   * - :doc:`top_place` first
     - 3e2dae3 with the flow of e003517
     - tmu_top
     - detailed placement
     - -0.241
     - -2.372
     - +0.007
     - n/a
     - n/a
     - 17,057 own cells
   * - :doc:`top_place` second
     - e003517
     - tmu_top
     - detailed placement
     - +0.001
     - 0
     - +0.007
     - n/a
     - n/a
     - 17,177 own cells
   * - :doc:`top_cts_trial`
     - 84cf4cb
     - tmu_top
     - clock tree, failed in hold repair
     - -0.428
     - not recorded
     - -0.315
     - n/a
     - n/a
     - 3,861 hold buffers added
   * - :doc:`tile_backend`
     - 352ea72
     - tmu_tile
     - GDS and full sign-off
     - -0.084 (sign-off)
     - -0.084
     - -0.006 (sign-off)
     - 0
     - 0 markers, DRC and LVS pass
     - 5,379 um2 (30,232 cells)
   * - :doc:`tile_backend` second pass
     - this commit
     - tmu_tile
     - GDS and full sign-off
     - +0.044 (sign-off)
     - 0
     - +0.003 (sign-off)
     - 0
     - 0 markers, DRC and LVS pass
     - 5,365 um2 (30,010 cells)
   * - :doc:`top_clock_tree`
     - this commit
     - tmu_top
     - GDS, before sign-off
     - -1.218 (routed, read-back parasitics)
     - not recorded
     - -0.023
     - 0
     - 0 router markers
     - 73,557 um2 with the macros (20,162 own cells)
   * - :doc:`top_grid_study`
     - this commit
     - tmu_top, copies of the placed top
     - power grid variants
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a

   * - :doc:`top_rebuild`
     - 75e9d21
     - tmu_top
     - GDS and full sign-off
     - -0.104 (sign-off)
     - -1.143 (sign-off, func)
     - -0.057 (sign-off)
     - 902 after global route
     - 0 router markers, DRC and LVS pass
     - 73,838 um2 with the macros (21,447 own cells)

   * - :doc:`top_congestion`
     - c620eb7
     - tmu_top
     - global route, three floorplans and two sets of adjustments
     - n/a
     - n/a
     - n/a
     - 902, 2,187, 970, then 0
     - n/a
     - n/a
   * - :doc:`top_axil_corners`
     - c620eb7
     - tmu_top
     - tree and its repair, one corner a session
     - -0.029 (SS alone)
     - -0.029
     - +0.008 (FF alone)
     - n/a
     - n/a
     - n/a
   * - :doc:`top_one_corner_trial`
     - c620eb7 (layout), ca2cd4e (sign-off)
     - tmu_top
     - GDS and full sign-off
     - -0.062 (sign-off)
     - -0.215 (sign-off, func)
     - -0.004 (sign-off)
     - 0 after global route
     - 0 router markers; 83 open nets
     - 21,606 own cells
   * - :doc:`power_breakdown`
     - 40297e9
     - both
     - power by clock tree level and cell kind, placed and final
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`ir_tile_load_model`
     - fba076c
     - both
     - IR check with each tile's load along its pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`tile_view_check`
     - 40297e9
     - tmu_tile
     - views against flat timing at the ports
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`flat_scan_in`
     - e744bb1
     - both
     - flat timing against sign-off on scan-in paths
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`tile_rebuild`
     - bb46394
     - tmu_tile
     - global route
     - +0.019
     - 0
     - +0.004
     - 0
     - not run
     - 5,330 um2 (29,494 cells)
   * - :doc:`tile_rebuild` detailed route and sign-off
     - flow of bb46394, signed off at 475a7dc
     - tmu_tile
     - sign-off (DRC did not finish)
     - +0.006
     - not recorded
     - -0.006 (sign-off -0.0098 at SS)
     - 0
     - not finished
     - not recorded

   * - :doc:`top_clock_balance` clock round on the trial
     - d683cff
     - tmu_top
     - ECO clock round on the trial's filled database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 419 delay cells, predicted skew 72.1 ps
   * - :doc:`top_clock_balance` preview on the tile's global-route views
     - d683cff
     - tmu_top
     - ECO (no GDS: views from global routes)
     - -0.031 (s_axil_aresetn only)
     - not recorded
     - -0.0006 (-0.0045 at SS)
     - not recorded
     - not run
     - 420 delay cells, predicted skew 98.5 ps
   * - :doc:`top_clock_balance` preview with the trunk fix
     - f316cfe
     - tmu_top
     - ECO (no GDS: views from global routes)
     - -0.029 (s_axil_aresetn only)
     - -0.029
     - +0.0022 (-0.0002 at SS)
     - 0
     - not run
     - 413 delay cells, predicted skew 72.1 ps
   * - :doc:`tile_rebuild` with the ECO hold repair
     - d2d96d5, ECO of f316cfe
     - tmu_tile
     - ECO (15 ps margin: stopped; 4 ps margin: 4 buffers, routing stopped in its second attempt)
     - +0.006
     - 0
     - +0.004
     - 0
     - not run yet
     - 5,330.7 um2 (29,498 cells)
   * - :doc:`tile_rebuild` ECO routing, third run
     - d2d96d5, ECO of f316cfe
     - tmu_tile
     - ECO (routing ended with 280 markers on untouched clock nets; ECO turned off)
     - +0.006
     - 0
     - +0.004
     - 0
     - 280 router markers
     - 5,330.7 um2 (29,498 cells)
   * - :doc:`tile_rebuild` sign-off without the ECO
     - flow of d2d96d5 with the ECO off (18f7c14), signed off at 3322ba3
     - tmu_tile
     - sign-off, SIGNOFF OPEN (slack)
     - +0.0059
     - 0
     - -0.0062 (-0.0098 at SS)
     - 0
     - passes
     - 5,330.4 um2
   * - :doc:`top_second_trial`
     - flow of 1791015 on the tile of 18f7c14, signed off at 3322ba3
     - tmu_top
     - sign-off, SIGNOFF FAIL on six stale pending rows, then SIGNOFF OPEN (slack, electrical, levels) with them removed
     - -0.0193
     - -0.0223
     - +0.0008
     - 0
     - passes
     - 2,873 um2 (21,506 cells)
   * - :doc:`tile_rebuild` ECO with the tree's spacing rule off the standing wires
     - flow of a307795 (ECO of 425a243), signed off at c41f091
     - tmu_tile
     - sign-off, SIGNOFF PASS
     - +0.0063
     - 0
     - +0.0041
     - 0
     - passes
     - 5,330.7 um2
   * - :doc:`tile_view_edge`
     - a896077, settings of a307795
     - tmu_tile views
     - views written at the top's clock edge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`top_third_trial` south inputs widened on M7
     - a307795
     - tmu_top
     - detailed route outside the flow, stopped: 306 Rect Only markers on M7 from the fifth pass
     - n/a
     - n/a
     - n/a
     - 0
     - 306 router markers
     - n/a
   * - :doc:`top_third_trial`
     - flow of f8b26ea on the tile of a307795, signed off at f8b26ea
     - tmu_top
     - sign-off, SIGNOFF FAIL (gatesim from one random start), slack and electrical open
     - -0.0364
     - -0.1844
     - -0.0004
     - 0
     - passes
     - 2,878 um2 (21,568 cells)
   * - :doc:`top_post_route` post-route round
     - flow of 77721ee with the 20 ps margin of 2615a41, tile of a307795
     - tmu_top
     - post-route sizing and hold round, slack and electrical of sign-off; the full sign-off was cut off in DRC by a machine stop
     - -0.0360
     - -0.0360
     - +0.0033
     - 0
     - 0 router markers; sign-off DRC not ended
     - 2,879 um2
   * - :doc:`top_post_route` tile sign-off after the bench's reset model change
     - tile of a307795, signed off at 5fc96a8
     - tmu_tile
     - sign-off, SIGNOFF PASS
     - +0.0063
     - 0
     - +0.0041
     - 0
     - passes
     - as signed off before
   * - :doc:`clean_build`
     - 1755bf0, clean checkout, 10 threads
     - tmu_tile
     - sign-off, SIGNOFF PASS
     - +0.0063
     - 0
     - +0.0041
     - 0
     - passes
     - 5,331 um2
   * - :doc:`clean_build`
     - 1755bf0, clean checkout, 10 threads
     - tmu_top
     - sign-off, SIGNOFF OPEN with the record written again (slack and electrical open)
     - -0.0497
     - -0.0575
     - +0.0042
     - 0
     - passes
     - 2,881 um2
   * - :doc:`release_1_0`
     - 3648931, clean checkout in the project's place, 10 threads
     - tmu_tile
     - release build, sign-off, SIGNOFF PASS
     - +0.0063
     - 0
     - +0.0041
     - 0
     - passes
     - 5,331 um2
   * - :doc:`release_1_0`
     - 3648931, clean checkout in the project's place, 10 threads
     - tmu_top
     - release build with the post-route round's swap to LVT, sign-off, SIGNOFF OPEN (slack on ``s_axil_aresetn`` and electrical open)
     - -0.0560
     - -0.0560
     - +0.0042
     - 0
     - passes
     - 2,880 um2

   * - :doc:`top_south_ports`
     - a6d2b57, the release build's folder, top from global routing, 10 threads
     - tmu_top
     - global route with M8 reserved, sign-off, SIGNOFF OPEN (slack on ``s_axil_aresetn``); flat timing fails on 4 setup and 3 hold endpoints
     - -0.0487
     - -0.0487
     - +0.0038
     - 0
     - passes
     - 2,880 um2

   * - :doc:`top_south_ports` third rebuild
     - 24b3e99, the second rebuild's folder, top from the ECO, 10 threads
     - tmu_top
     - ECO clock round with a 10 ps lead of the top's registers, sign-off, SIGNOFF OPEN (slack on ``s_axil_aresetn``); flat timing fails on 2 setup endpoints, hold met
     - -0.0468
     - -0.0468
     - +0.0043
     - 0
     - passes
     - 2,881 um2

   * - :doc:`unit_insertion` tile tree trials
     - caf0e9a, copies of the tile's folder, tree stage only, 4 threads
     - tmu_tile
     - tree stage, seven settings; the port driving the root gate and the gate driving its first level (ICGx5) kept, insertion 282.2 ps at SS against 349.7 ps
     - +0.027
     - 0
     - +0.005
     - n/a
     - n/a
     - not recorded
   * - :doc:`unit_insertion` tile rebuild
     - caf0e9a, the release folder, tile from the tree, 10 threads
     - tmu_tile
     - GDS and views, sign-off SIGNOFF PASS (record written); views' insertion 268.1 ps at SS
     - +0.0167
     - 0
     - +0.0031
     - 0
     - passes
     - 5,311 um2
   * - :doc:`unit_insertion` ECO clock round trial
     - 403ba20, a copy of the 24b3e99 top, ECO only, 4 threads
     - tmu_top
     - ECO; the trunk offset taken off the register chain, ``s_axil_aresetn`` window -23.5 to -11.2 ps in the ECO's timing
     - -0.0260
     - -0.0261
     - +0.0148
     - 0
     - not run
     - not recorded
   * - :doc:`unit_insertion` top rebuild
     - 403ba20, the top from its floorplan on the rebuilt tile, 8 threads
     - tmu_top
     - GDS; sign-off stopped after its timing groups: slack fails on ``s_axil_aresetn`` (-0.0099) and ``s_axil_phase`` (-0.0053), every other group that ran passes
     - -0.0099
     - -0.0152
     - +0.0115 (SS, that path)
     - 0
     - not run
     - not recorded
   * - :doc:`unit_insertion` final build
     - 6295440, the 403ba20 folder, the top from its post-route round, 8 threads; sign-off at b083782
     - tmu_top
     - GDS, sign-off SIGNOFF PASS (29 passed, record written); flat timing fails on ``s_axil_aresetn`` (-17.1 ps), view_check fails
     - +0.0062
     - 0
     - +0.0037
     - 0
     - passes
     - 2,874 um2
   * - :doc:`clean_signoff`
     - b894c6e, clean checkout, 10 threads
     - tmu_tile
     - sign-off, SIGNOFF PASS (28 checks)
     - +0.0167
     - 0
     - +0.0031
     - 0
     - passes
     - 5,311 um2
   * - :doc:`clean_signoff`
     - b894c6e, clean checkout, 8 threads
     - tmu_top
     - sign-off, SIGNOFF OPEN (slack on ``s_axil_aresetn``, record written); flat timing fails (-35.5 ps), view_check passes
     - -0.0092
     - -0.0092
     - +0.0038
     - 0
     - passes
     - 2,876 um2
   * - :doc:`clean_signoff` port session with a setup bias
     - b894c6e with the session's bias, copy of the clean build, post-route round
     - tmu_top
     - sign-off slack group only: fails on ``s_axil_aresetn``; not landed
     - -0.0057
     - -0.0057
     - +0.0038
     - 0
     - not run
     - not recorded

   * - :doc:`top_trim`
     - bd8ab81 and 2d0950f, the clean checkout of b894c6e resumed at the trim stage, 8 threads
     - tmu_top
     - sign-off, **SIGNOFF PASS** (29 checks, record written); flat timing and every project check pass
     - +0.0061
     - 0
     - +0.0038
     - 0
     - passes
     - 2,876 um2
   * - :doc:`top_trim`
     - bd8ab81, the same clone
     - tmu_tile
     - sign-off, SIGNOFF PASS (28 checks)
     - +0.0167
     - 0
     - +0.0031
     - 0
     - passes
     - 5,311 um2
   * - :doc:`release_defects`
     - 841b550, a4a4832 and f66d317, from an empty build folder, 8 threads
     - tmu_top
     - sign-off, SIGNOFF OPEN on slack (``s_axil_aresetn``, listed); the four-state reset simulation and the top's view check fail
     - -0.0020
     - -0.0020
     - +0.0030
     - 0
     - passes
     - 2,845 um2
   * - :doc:`release_defects`
     - 841b550, the same build, 10 threads
     - tmu_tile
     - sign-off, SIGNOFF PASS (record written)
     - +0.0167
     - 0
     - +0.0031
     - 0
     - passes
     - 5,311 um2

   * - :doc:`window_reclock`
     - 830bbf1 to 60379f1 (views a77b3b6), the top from synthesis, 8 threads
     - tmu_top
     - sign-off, SIGNOFF PASS (29 checks, record written) after the pending row was removed
     - +0.0018
     - 0
     - +0.0035
     - 0
     - passes
     - 2,855 um2

.. toctree::
   :hidden:

   tile_oldest_select
   tile_size
   tile_place
   top_place
   top_cts_trial
   tile_backend
   top_clock_tree
   top_grid_study
   top_rebuild
   top_congestion
   top_axil_corners
   top_one_corner_trial
   power_breakdown
   ir_tile_load_model
   tile_view_check
   flat_scan_in
   tile_rebuild
   top_clock_balance
   top_second_trial
   tile_view_edge
   top_third_trial
   top_post_route
   clean_build
   release_1_0
   top_south_ports
   unit_insertion
   clean_signoff
   top_trim
   release_defects
   window_reclock
