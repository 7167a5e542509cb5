Both levels from a clean checkout with early clock-to-output views
===================================================================

``make tile-layout THREADS=10`` and then ``make signoff THREADS=8`` ran from a fresh clone of 1930230 in an empty build folder, starting at 08:14 on 2026-12-23. The clone was brought to bee72a4 and b894c6e before its tile wrote its views, so every stage ran on the inputs of b894c6e. The tile's views carry early clock-to-output arcs and setup and hold tables over the input's edge rate (run "Tile view against flat timing"), and the top was built on them from its floorplan. The project's checks ran in the same clone (``make -k -j4 checks``, then ``make idle_power`` at 7386a43 and ``make axil_capture_sim``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage (s)
     - global place
     - tree
     - global route
     - detailed route
     - ECO
     - post-route round
   * - tmu_tile (10 threads)
     - 80
     - 129
     - 302
     - 2,578
     - 466
     - n/a
   * - tmu_top (8 threads)
     - 104
     - 219
     - 99
     - 570
     - 1,616
     - 954

Results
-------

The tile's netlist is the same as that of the tile of caf0e9a, and its sign-off figures are equal to the last digit. The tile gives **SIGNOFF PASS** with 28 checks passing, the lock among them. The top gives SIGNOFF OPEN with 28 checks passing (``--record``, which wrote ``runs/signoff.csv``). Its one open item is setup on ``s_axil_aresetn``:

.. code-block:: text

   fail setup/func/SS: -0.009198 ns (at least 0), s_axil_aresetn to u_control.u_clock_div.u_reset_sync.first_stage_reg/D; 1 of 6558 endpoints miss
   figures: ... power_mw=31.797 period_ns=1.176 setup_slack_ns=-0.009198 hold_slack_ns=0.00376 timed_endpoints=29708 exceptions=19 excepted_endpoints=820
   SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Build before (6295440, b083782)
     - Clean build (b894c6e)
   * - Top sign-off
     - PASS, 29 checks
     - OPEN, slack on ``s_axil_aresetn``
   * - ``s_axil_aresetn`` setup at SS, sign-off
     - +6.2 ps
     - -9.2 ps (hold +24.2 ps at SS, +17.9 ps at FF)
   * - Worst hold, sign-off
     - +3.7 ps
     - +3.8 ps
   * - Flat timing, setup at SS
     - -17.1 ps, 1 endpoint
     - -35.5 ps (``s_axil_aresetn``) and -0.1 ps (``cpl_ready`` into ``cpl_data[148]``)
   * - Flat timing, hold
     - +19.5 ps at SS, +3.1 ps at FF
     - +19.5 ps at SS, +3.1 ps at FF
   * - Unit skew, SS and FF
     - 78.3 and 60.6 ps
     - 85.1 and 66.7 ps
   * - Mean arrival, unit and top's own registers, SS
     - 497.1 and 478.6 ps
     - 500.0 and 476.9 ps
   * - ``make view_check``
     - fails, +34.2 ps
     - passes, worst 1.3 ps
   * - Power, workload / capture / idle at TT
     - 8.618 / 254.633 / 1.081 mW
     - 8.597 / 257.271 / 1.044 mW (idle 12.14%)
   * - IR drop at 1.25 times the capture load
     - 2.60%, a tile alone 0.79%
     - 2.62%, a tile alone 0.81%

Chains (72 chains of 895 to 896 flops, 86 lockup latches), chain shift, netlist MBIST, AXI4-Lite capture, four-state reset, Vt mix (0% SLVT, 6.6% LVT), clock skew, idle power and IR pass. Flat timing fails.

Cause of the setup miss
-----------------------

The post-route round left the path at -2.5 ps in the flow's own timing, and sign-off reads it at -9.2 ps. Sign-off times the input's data path about 7 ps slower (the input port's own delay is 29.7 ps in sign-off and 22.2 ps in the flow at SS), so its setup is lower and its hold higher than the flow's. The round's port registers' session gave the capturing flop its LVT twin and resized the two hold buffers, and stopped at -1.6 ps, because its estimate of the hold at FF (the FF hold before the trials less 0.7 times the loss at SS) fell to its bound of 4.5 ps. The flow measured 11.1 ps before the trials and 9.4 ps after, a loss of 1.7 ps at FF for 9.0 ps at SS.

In a copy of this build, the session was run with each trial judged by the lesser of its setup less 8 ps and its hold, with hold at SS held to the same bound as at FF, and with an FF ratio of 0.35. It sized both hold buffers to BUFx12f and the flop's leaf buffer to BUFx6f and left the path at +4.4 ps in the flow, and sign-off's slack group read -5.7 ps. That change was not landed, since it did not close the path. The gap between the flow's and sign-off's timing of the input port was not traced to its cause.

Not run
-------

No ``--release`` run of the top was made. ``make views`` was not run in the clone.
