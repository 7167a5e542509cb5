Tile view against flat timing
=============================

The tile's Liberty views were compared with flat timing of the tile's own final netlist and parasitics, port by port, at SS and FF. Each corner ran in sessions of its own, one for the flat netlist and one for the view placed in a shell with the tile's ports. Setup and hold were compared at every data input as the margin that the input needs before and after the clock edge at ``clk``, and clock-to-output was compared at every output for the late and the early arrival, each for a rising and a falling edge. The clock port was undriven, as when the views were written, and the data inputs were driven by ``BUFx4_ASAP7_75t_R`` and the outputs loaded with 10 fF, as in the tile's interface constraints. Neither side had derates or clock uncertainty. A difference is the view's figure less the flat figure, and the tolerance is 5 ps.

The run was ``make view_check`` at commit 40297e9, with the check's script and make target as committed with this record. It read these files of the present tile build.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 12 digits
   * - ``build/tmu_tile/6_final.v``
     - 735811cd507e
   * - ``build/tmu_tile/tmu_tile_SS.spef``
     - 10d306d6899d
   * - ``build/tmu_tile/tmu_tile_SS.lib``
     - 1c2b7fa42877
   * - ``build/tmu_tile/tmu_tile_FF.spef``
     - f675c97c6903
   * - ``build/tmu_tile/tmu_tile_FF.lib``
     - 8242af0cb500

Results
-------

The check fails. Every figure of 218 data inputs and 80 outputs had a counterpart on the other side, and no path runs from an input straight to an output.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Compared
     - Difference (ps)
     - Over 5 ps
     - Worst port
   * - SS
     - setup
     - 436
     - -7.9 to -5.0
     - 435
     - ``cmd_post_seq[13]`` rise
   * - SS
     - hold
     - 436
     - +4.5 to +7.5
     - 434
     - ``cmd_post_seq[13]`` rise
   * - SS
     - clock-to-output, late
     - 160
     - -1.4 to -0.4
     - 0
     - ``res_entry[0]`` rise
   * - SS
     - clock-to-output, early
     - 160
     - +32.2 to +45.1
     - 160
     - ``scan_out[8]`` rise
   * - FF
     - setup
     - 436
     - -3.0 to -1.9
     - 0
     - ``cmd_post_seq[13]`` fall
   * - FF
     - hold
     - 436
     - +1.7 to +2.8
     - 0
     - ``cmd_post_seq[13]`` fall
   * - FF
     - clock-to-output, late
     - 160
     - -1.3 to -0.4
     - 0
     - ``res_entry[0]`` rise
   * - FF
     - clock-to-output, early
     - 160
     - +13.1 to +19.1
     - 160
     - ``scan_out[8]`` fall

.. code-block:: text

   SS     setup                   436       -7.9        435  cmd_post_seq[13] rise (flat -150.9, view -158.9)
   SS     clock_to_output_min     160      +45.1        160  scan_out[8] rise (flat 659.1, view 704.2)
   FF     clock_to_output_min     160      +19.1        160  scan_out[8] fall (flat 348.1, view 367.2)
   view_check: worst difference +45.1 ps (clock_to_output_min at SS, scan_out[8] rise), tolerance 5 ps

Causes
------

The view has one clock-to-output table for each output edge, and it holds the late arrival of its corner. Flat timing gives the early arrival 33 to 46 ps below the late one at SS and 14 to 20 ps below at FF, because early analysis takes the lower bound of every cell's pin capacitance, and the clock tree alone accounts for most of it. At the register that launches ``scan_out[8]``, the clock arrives at 384.5 ps late and 347.5 ps early at SS. Through the view, hold at the top's registers that capture tile outputs therefore reads up to 19.1 ps better at FF than flat timing does, which agrees with the hold misses on tile results that ``make flat_timing`` reports and the views pass. The late clock-to-output agrees to within 1.4 ps. The view reads it slightly early, because its table is indexed by the external load alone and the output's own net is left out of the driver's load.

The setup and hold figures are scalars, measured when the view was written with ideal edges at the inputs. A driven edge reaches the first cells of the tile later, so the view asks 5.0 to 7.9 ps less setup and 4.5 to 7.5 ps more hold than flat timing at SS (1.7 to 3.0 ps at FF). With the data inputs undriven (``VIEW_CHECK_DRIVER=none make view_check``), setup and hold agree to 0.0 ps at both corners, and the clock-to-output figures are unchanged. Through the view, setup at the tile's inputs is up to 7.9 ps optimistic at SS, and hold is pessimistic.

Neither cause is a fault of the tile's layout. Until the views carry early clock-to-output arcs, the top's timing needs margins of its own on the tile's edge: at least 8 ps of setup at SS on paths that end at tile inputs, and at least 20 ps of hold at FF (46 ps at SS) on paths that start at tile outputs.

Failure on a bad input
----------------------

With the FF view given as the SS view, the check fails on every figure, including the late clock-to-output that passes with the right view.

.. code-block:: text

   $ VIEW_CHECK_CORNERS=SS VIEW_CHECK_VIEW_SS=build/tmu_tile/tmu_tile_FF.lib make view_check
   SS     setup                   436     -526.9        436  scan_en rise (flat 1496.8, view 969.8)
   SS     clock_to_output_max     160     -380.7        160  scan_out[0] rise (flat 739.4, view 358.7)
   view_check: FAIL, 436 setup figures at SS differ by more than 5 ps, worst -526.9 ps at scan_en rise; ...

A view that does not exist fails before any session starts (``view_check: FAIL, missing /nonexistent/tmu_tile_FF.lib``).

Not checked
-----------

The TT view and the top's views were not compared. The views' clock insertion arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) were not compared. Only one driving cell and one output load were timed, so the clock-to-output tables were not checked at other loads.

On the rebuilt tile
-------------------

``make view_check`` at 55de458 on the rebuilt tile's final netlist, parasitics and views (tile flow of d2d96d5 without its ECO) fails for the same two causes, with smaller figures:

.. code-block:: text

   SS     setup                   436       -7.5        436  cmd_post_seq[28] rise (flat -132.9, view -140.4)
   SS     hold                    436       +7.0        418  cmd_post_seq[28] rise (flat 180.0, view 187.1)
   SS     clock_to_output_max     160       -1.2          0  res_valid rise (flat 565.3, view 564.0)
   SS     clock_to_output_min     160      +36.6        160  scan_out[8] fall (flat 587.3, view 623.9)
   FF     setup                   436       -2.9          0  cmd_post_seq[28] fall (flat -85.2, view -88.0)
   FF     hold                    436       +2.7          0  cmd_post_seq[28] fall (flat 110.3, view 113.0)
   FF     clock_to_output_max     160       -1.2          0  res_valid rise (flat 278.2, view 277.0)
   FF     clock_to_output_min     160      +17.0        160  scan_out[8] fall (flat 311.1, view 328.1)
   view_check: worst difference +36.6 ps (clock_to_output_min at SS, scan_out[8] fall), tolerance 5 ps

The late clock-to-output agrees within 1.2 ps at both corners. The early one is up to 36.6 ps late at SS and 17.0 ps at FF (45.1 and 19.1 ps on the earlier tile), so the 20 ps hold margin that the tile's flow keeps at its result outputs still covers FF.

On the signed-off tile, at the top's clock edge
-----------------------------------------------

``make view_check`` at c41f091, on the tile with the ECO's hold buffers (tile flow of a307795) and its views written at the top's clock edge (43 ps at SS, 27 ps at FF; run "Tile views at the top's clock edge"), with the flat tile timed from the same edge (files: ``6_final.v`` fa1f4ba167de, ``tmu_tile_SS.spef`` e3776a9707ad, ``tmu_tile_SS.lib`` 7c3de6bda744, ``tmu_tile_FF.spef`` aeabb0a6ed65, ``tmu_tile_FF.lib`` 1481d1d2cf4a; 124 s):

.. code-block:: text

   SS     setup                   436       -7.5        436  cmd_post_seq[28] rise (flat -147.0, view -154.5)
   SS     hold                    436       +7.0        419  cmd_post_seq[28] rise (flat 194.0, view 201.0)
   SS     clock_to_output_max     160       -1.2          0  res_valid rise (flat 579.2, view 578.0)
   SS     clock_to_output_min     160      +36.4        160  scan_out[8] fall (flat 601.3, view 637.8)
   FF     setup                   436       -2.9          0  cmd_post_seq[28] fall (flat -91.0, view -93.9)
   FF     hold                    436       +2.7          0  cmd_post_seq[28] fall (flat 116.0, view 118.7)
   FF     clock_to_output_max     160       -1.2          0  res_valid rise (flat 283.9, view 282.7)
   FF     clock_to_output_min     160      +16.8        160  scan_out[8] fall (flat 317.0, view 333.8)
   view_check: worst difference +36.4 ps (clock_to_output_min at SS, scan_out[8] fall), tolerance 5 ps

The check still fails, on the same two causes and by the same amounts: the view's scalar setup and hold come from ideal edges at the data inputs, and its one clock-to-output table holds the late arrival. The late clock-to-output agrees within 1.2 ps, now from the top's edge: ``res_valid`` at 579.2 ps at SS, 13.9 ps later than from the ideal edge (565.3 ps above).

With early clock-to-output arcs and edge-rate tables
---------------------------------------------------

From bee72a4, each view is rewritten in the session that writes it (``flow/view_tables.tcl``). The script times every data port of the level against its clock port with zero external delay. At each load of the view's clock-to-output index it reads the early arrival and edge rate at every output, and it adds them as a second ``rising_edge`` group beside the late one. At edge rates of 5, 10, 20, 40, 80, 160 and 320 ps on the data inputs it reads the margin that each input needs before and after the clock edge, and these tables replace the scalar setup and hold. OpenSTA keeps only one of two groups with the same pins, type and condition, so the early group carries ``sdf_cond : "early"``. With the two groups given the same condition, the early clock-to-output was still the late one (+34.2 ps at SS), which shows that the condition is needed. Max analysis takes the later of the two arcs and min analysis the earlier, so the late figures are unchanged.

``make view_check`` in the clean checkout of b894c6e, on the tile that it built there (files: ``6_final.v`` a08ec621171f, ``tmu_tile_SS.spef`` 37e8e944ae4c, ``tmu_tile_SS.lib`` 47d6f7e27431, ``tmu_tile_FF.spef`` 8b7c2c7976b7, ``tmu_tile_FF.lib`` 7f5a39deb226; 70 s). The netlist is the same as that of the tile of caf0e9a. On that tile with the views of caf0e9a, the check had failed at the start of this run (early clock-to-output +34.2 ps at SS and +15.9 ps at FF, setup -6.9 ps and hold +6.5 ps at SS).

.. code-block:: text

   SS     setup                   436       +0.5          0  cmd_post_key[41] fall (flat -120.4, view -119.8)
   SS     hold                    436       -1.0          0  cmd_post_key[41] rise (flat 161.5, view 160.6)
   SS     clock_to_output_max     160       -1.1          0  res_seq[25] rise (flat 442.8, view 441.7)
   SS     clock_to_output_min     160       -1.3          0  res_seq[25] rise (flat 414.6, view 413.4)
   FF     setup                   436       +0.4          0  cmd_post_key[41] fall (flat -75.5, view -75.1)
   FF     hold                    436       -0.5          0  cmd_post_key[41] fall (flat 101.1, view 100.6)
   FF     clock_to_output_max     160       -1.1          0  res_seq[25] rise (flat 221.3, view 220.2)
   FF     clock_to_output_min     160       -1.2          0  res_seq[25] rise (flat 209.0, view 207.8)
   view_check: worst difference -1.3 ps (clock_to_output_min at SS, res_seq[25] rise), tolerance 5 ps
   view_check: PASS

.. list-table::
   :header-rows: 1

   * - Worst difference (ps)
     - Views of caf0e9a
     - Views of b894c6e
   * - Setup, SS
     - -6.9
     - +0.5
   * - Hold, SS
     - +6.5
     - -1.0
   * - Early clock-to-output, SS
     - +34.2
     - -1.3
   * - Early clock-to-output, FF
     - +15.9
     - -1.2
   * - Late clock-to-output, SS
     - -1.1
     - -1.1

Before the top was rebuilt on them, the new views were read by the top's sign-off timing (``--only slack``) on the top of 6295440. Every one of its 84 slack items was the same as with the old views, with setup +0.006156 ns and hold +0.00373 ns. The hold on paths from the tiles into the top's registers therefore did not set the worst figure with either view. The edge-rate tables were compared only at the one driving cell of the check, and the TT view and the top's views were not compared.
