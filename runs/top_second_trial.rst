Top rebuild on the rebuilt tile, second one-corner trial
========================================================

The top was built from synthesis to GDS on the views of the rebuilt tile, with the flow of 1791015. Against the first one-corner trial, that flow balances the top's tree against the routed tile's own insertion, keeps the trunk buffers off the SRAM keep-outs, opens the ECO with a clock round on the extracted wires, sizes the drivers of nets still over the slew limit after the ECO's slew repair, and makes the M9 mesh the unit's VDD and VSS pins. The run used 6 threads beside the tile's ECO, from a clean top build folder.

The tile views were written from the tile's filled database before its ECO had ended (``TILE_BUILD=build/tmu_tile_f`` on the command line). The tile's ECO was then turned off, and the views written from its final database came out byte for byte equal to those (Liberty at SS, TT and FF, and the LEF), so the top stands on the final tile's views. Only the view folder's name differs from the flow's default, so a later ``make top-layout`` will build the top again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 12 min
     - floorplan check passes, 72 chains
   * - Tree and its repair
     - 641 s
     - one-corner reports: setup -2.3 ps, hold -23.8 ps at SS; setup +78.2 ps, hold +1.2 ps at FF
   * - Global route
     - 405 s
     - 0 overflowing cells
   * - Detailed route
     - 1,776 s
     - 7,921 markers after the first pass, 0 after the eighth
   * - ECO
     - 3,112 s
     - see below; its routing ended with 0 markers

ECO
---

The clock round found the top's registers 3.7 ps after the tiles' mean at SS and 0.7 ps before it at FF. It put 193 BUFx2 ahead of the leaf buffers whose registers came early and 2 on the tile trunk, for a predicted unit skew of 70.4 ps at the worse corner (the preview of f316cfe: 413 cells, 72.1 ps):

.. code-block:: text

   after 193 leaf cells at SS: top registers 574.2 to 625.2 ps, mean +39.9 ps from the tiles' (+3.7 before); tiles' registers 524.3 to 594.7 ps
   after 193 leaf cells at FF: top registers 303.0 to 349.6 ps, mean +19.2 ps from the tiles' (-0.7 before); tiles' registers 282.7 to 342.0 ps
   trunk: 2 delay cells on the tile trunk, unit skew 70.4 ps at the worse corner (target 80 ps), offset moved 18.2 ps over both corners

The new slew step sized two output drivers (``_27004_`` and ``_27006_``, BUFx2 to BUFx3) and left 7 pins over the limit, all inputs of the first buffer behind an input port. The ports on the south edge stand over the south row of tiles, where there are no rows, so each feeds about 100 um of M7 to the first buffer at the spine's edge. On ``scan_in[16]`` in the preview, that wire carried 5.0 kOhm and 37.9 fF, of which 19 fF coupling to two neighbours. The interface drives every input with a BUFx4, and no cell of the unit can be sized on those nets:

.. code-block:: text

   Slew round 1: _27004_ sized from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
   Slew round 1: _27006_ sized from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
   Slew round 1 at SS: 2 drivers, 2 sized, 7 pins fed by ports: wire9634/A wire9653/A wire9655/A wire9654/A wire9605/A wire9650/A wire9680/A

Every mode timed at both corners after the last repair, one corner a session (``reports/eco_modes.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift hold
     - capture, mbist
   * - SS
     - -10.2 ps (1)
     - -8.4 ps (1)
     - -6.0 ps (1)
     - as func
   * - FF
     - +75.0 ps
     - +0.1 ps
     - -1.1 ps (1)
     - as func

At SS, setup and hold both miss on ``s_axil_aresetn`` into the first stage of the AXI4-Lite reset synchronizer, by 10.2 and 8.4 ps, so the window on that input is 18.6 ps short at one corner, whatever buffer is moved. The shift holds (``cpl_data[24]_reg`` to ``u_complete.tail_data[17]_reg`` at SS, ``u_control.u_regs.response_data[18]_reg`` to ``s_axil_rdata[18]_reg`` at FF) come from the setup repair after the hold repairs, with a single pass (``ECO_PASSES = 1``).

Sign-off
--------

The top's sign-off (``signoff run signoff/tmu_top.toml -j 10 --record``, at 3322ba3, on the final tile's views and GDS) took 52 min, 3,095 s of it in DRC:

.. code-block:: text

   FAIL  grid         7 of 8 items passed, 213 s
           fail pending/pins: nothing fails under the pending row tmu_top:grid:pins: remove the row
   FAIL  parasitics   3 of 4 items passed, 516 s
   OPEN  electrical   21 of 25 items passed, 561 s
   FAIL  slack        81 of 85 items passed, 567 s
           fail setup/func/SS: -0.019267 ns (at least 0), s_axil_aresetn to u_control.u_clock_div.u_reset_sync.first_stage_reg/D; 3 of 6558 endpoints miss
   FAIL  routing      6 of 7 items passed, 678 s
   FAIL  ir           2 of 3 items passed, 890 s
   FAIL  lvs          7 of 8 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 3095 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL tmu_top (not signed off): 21 passed; failed: grid, routing, ir, lvs, parasitics, slack; open: electrical, levels

Each of the six failing checks failed only on a row of ``signoff/pending`` under which nothing failed any more: the first trial's 83 open nets (routing, LVS, parasitics), the six balance buffers' unconnected supply pins (grid, IR) and its hold misses (slack). Those rows were removed, and the rows for setup, slew and the tile level were brought to this run. Apart from them, slack misses setup on ``s_axil_aresetn`` alone, hold is met in every mode and corner (+0.0008 ns), and electrical is open on 6 slews at SS, all at the first buffer behind a south-edge input port.

.. list-table::
   :header-rows: 1

   * - Figure
     - First one-corner trial
     - Second one-corner trial
   * - Setup slack, SS
     - -0.062 ns (22 endpoints)
     - -0.0193 ns (3 endpoints)
   * - Hold slack
     - -0.004 ns (5 endpoints)
     - +0.0008 ns
   * - Open nets (routing, LVS)
     - 83
     - 0
   * - Supply pins on no net
     - 12
     - 0
   * - Slew violators at SS
     - 37, up to 0.366 ns
     - 6, up to 0.362 ns
   * - Wire length
     - 533,620 um
     - 407,750 um
   * - Power (sign-off's workload)
     - 33.2 mW
     - 32.0 mW

Clock skew
----------

``make clock_skew`` on the final netlists and sign-off's parasitics fails at both corners:

.. code-block:: text

   clock_skew: [SS func] top at SS, 2192 registers, arrival 497.7 to 627.9 ps, mean 576.3, skew 130.1 ps
   clock_skew: [SS func] unit at SS, 64496 registers, arrival 497.7 to 647.4 ps, mean 602.5, skew 149.7 ps
   clock_skew: [FF func] unit at FF, 64496 registers, arrival 267.7 to 369.0 ps, mean 331.2, skew 101.3 ps
   clock_skew: FAIL, core-clock skew 149.7 ps at SS exceeds 100 ps; core-clock skew 101.3 ps at FF exceeds 100 ps

A probe session on the top's final database, one corner at a time with sign-off's parasitics and the tiles as their views, listed the earliest clock pins. The four SRAMs are the earliest sinks of the top (497.7 to 511.8 ps at SS, 267.7 to 288.0 ps at FF), and the earliest register follows at 553.5 ps at SS and 294.0 ps at FF. Without the SRAMs the unit spans 553.5 to 647.4 ps at SS (93.9 ps) and 294.0 to 369.0 ps at FF (75.0 ps). The ECO's clock round measures the top's registers with sign-off's ``clock_arrival`` procedures, which leave macros out, so it delayed the registers' leaf buffers by up to three BUFx2 and left the SRAMs' four leaf buffers (``clkleaf_216`` to ``clkleaf_219``) where they were. The check counts the SRAMs as sinks of the register tree, as the specification's clock structure does, so the fix belongs in the round: take the SRAM clock pins into its groups. It was not made in this session.

Checks on the final netlists
----------------------------

The project's checks ran on the final netlists of both levels with sign-off's parasitics, beside the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make vt_mix``
     - passes, 0% SLVT
   * - ``make reset_xsim``
     - passes its three cases
   * - ``make scan_shift_sim``
     - passes, 72 top and 9 tile chains shifted as the STIL definitions give them (after the ICGx3 model was added; the first attempt failed to build)
   * - ``make mbist_netlist_sim``
     - passes fault-free and finds the stuck cell
   * - ``make axil_capture_sim``
     - passes, launch at pulse 1 and capture at pulse 3; with ``--bad divider`` it fails as it must (45 errors in 8 captures)
   * - ``make power_loads idle_power``
     - workload 8.812 mW, capture 256.996 mW, idle 1.136 mW of standard cells at TT; idle 12.89% of the workload, passes (19.9% on the first trial); a tile takes 0.052 mW at idle
   * - ``make ir_drop``
     - passes, 2.62% at tile 7 VSS at 1.25 times the capture load; the top's grid 1.83% against its 2.25% share, a tile alone 0.81% against its 0.75% share
   * - ``make clock_skew``
     - fails, 149.7 ps at SS and 101.3 ps at FF (above)
   * - ``make flat_timing``
     - fails on setup at SS, -49.1 ps on 41 endpoints; hold met everywhere (+14.8 ps at SS, +0.8 ps at FF)

.. code-block:: text

   mode     corner     setup ps  failing      hold ps  failing
   func     SS            -49.1       41         14.8        0
   shift    SS            977.2        0         14.8        0
   func     FF             54.7        0          0.8        0
   shift    FF           1075.2        0          0.8        0
   flat_timing: FAIL, negative slack in SS func; negative slack in SS capture; negative slack in SS mbist

The flat setup misses are ``s_axil_aresetn`` (-49.1 ps), ``post_valid`` into the steering unit's control gate (-30.1 ps), ``cpl_ready`` into the completion registers (up to -11.8 ps) and ``g_tile[3].u_tile/res_seq[19]_reg`` into the reduction tree's column registers (up to -11.5 ps). Flat timing counts the port budgets from the whole unit's mean arrival, which the tiles pull 26 ps later than the top's own at SS, so the port paths read worse than in sign-off. The tile-result paths pass in sign-off through the tile's view; why flat timing reads them 12 ps worse was not found in this session. Flat timing took 75 min with two sessions at a time on the loaded machine.

The sign-off ran again on the same layout with the corrected list (pending rows of 4b6dfdf, ``--out build/signoff/tmu_top.open``, 79 min with ``-j 8`` beside the flat checks):

.. code-block:: text

   OPEN  electrical   21 of 25 items passed, 723 s
   OPEN  slack        81 of 84 items passed, 732 s
   PASS  drc          3 of 3 items passed, 4719 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN tmu_top (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
