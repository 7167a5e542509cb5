Release 1.0
===========

Both levels were built from a fresh clone in the project's place, with the locked limits beside it and an empty build folder, on an otherwise idle machine with 10 threads, starting at 17:57 on 2026-12-22. The clone was made at fc0946c and built the tile with ``make tile-layout THREADS=10``. It was then brought to 2a928f4, where ``make top-layout THREADS=10`` kept every tile stage (``inputs unchanged``) and built the top. The post-route round was changed once more while the top's first sign-off ran (3648931, RVT to LVT swap, below). That sign-off and the checks started beside it were stopped, and ``make top-layout`` at that commit ran only the top's post-route round and the stages after it again. Each stage reruns only when the content of its inputs changes, so the databases are those that ``make signoff`` from a clean clone of 3648931 gives at 10 threads. A last ``make top-layout`` at 3648931 kept all 69 stages of both levels and ran none. The tile's sign-off ran at 2a928f4, whose tile inputs are those of 3648931; the top's sign-off, the ``--release`` runs, the project's checks and ``make views-only`` ran at 3648931.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage (s)
     - synth
     - global place
     - tree
     - global route
     - detailed route
     - ECO
     - post-route round
     - finish
   * - tmu_tile
     - 17
     - 109
     - 164
     - 413
     - 3,008
     - 498
     - n/a
     - 54
   * - tmu_top
     - 21
     - 156
     - 336
     - 150
     - 545
     - 1,377
     - 840
     - 46

The tile took 74 min to its views and the top 59 min, and the top's second post-route round 17 min. The tile's sign-off took 21 min at ``-j 4`` beside the top's flow, and the top's 26 min at ``-j 10``.

Post-route round
----------------

With the flow of 2a928f4 the top's post-route round gave the same layout as the earlier clean build (run "Both levels from a clean checkout"): its sizing, which now tries up to three stages of a path in a round, met 21 of 23 paths and left tile 3's path into ``u_min_tree.column_seq[232]`` at -8.8 ps. Every stage of that path was tried and got slower one size up (``wire8000`` -32.8 ps as BUFx8, ``_16990_`` -24.3 ps and ``_16870_`` -28.1 ps as AO21x2, ``place4705`` -23.7 ps as BUFx16f), so the path ran out of candidates. A session on the final layout's extracted wires found eleven RVT cells on it, and the same cells as LVT, on the same footprints, took it from -7.6 to +33.8 ps with hold at SS unchanged. The round now swaps the RVT cells of each path still within its 20 ps margin to LVT after the sizing, keeps a swap only where the path gains, and repairs hold after it as before (``flow/top_post_size.tcl``, 3648931):

.. code-block:: text

   Vt swap: 11 cells to LVT, -8.8 to 34.2 ps at u_min_tree.column_seq[232]_reg/D
   Vt swap: 2 cells to LVT, 2.1 to 8.8 ps at s_axil_phase
   Vt swap: 1 cells to LVT, 9.2 to 9.5 ps at u_steer.u_control_gate.u_icg/ENA
   Vt swap: 5 paths within 20 ps, 14 cells to LVT
   REPAIR report SS func: setup WNS -50.3 ps, TNS -50.3 ps, 1 failing; hold WNS 14.1 ps, TNS 0.0 ps, 0 failing
   REPAIR report FF func: setup WNS 53.8 ps, TNS 0.0 ps, 0 failing; hold WNS 4.2 ps, TNS 0.0 ps, 0 failing
   Router markers after the ECO: 0

The path of ``s_axil_aresetn`` has no RVT cell, and its hold buffers slow it one size up, as before.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Open
   * - tmu_tile
     - SIGNOFF PASS, 27 checks passed, lock among them
     - +0.006257
     - +0.004109
     - nothing
   * - tmu_top
     - SIGNOFF OPEN, 27 checks passed, lock, DRC, LVS, routing, IR, gatesim (22 of 22) and mutants among them
     - -0.055956, ``s_axil_aresetn`` alone
     - +0.004186
     - slack, electrical

The tile's figures equal those of its earlier sign-offs to the last digit. The top's open checks, both under their rows of ``signoff/pending``:

.. code-block:: text

   OPEN  electrical   17 of 25 items passed, 166 s
           fail slew/func/SS: 5 pins over; worst wire9625/A 0.3636 ns (at most 0.32), wire9681/A 0.3507 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire9625/A 0.3325 ns (at most 0.32)
   OPEN  slack        81 of 84 items passed, 168 s
           fail setup/func/SS: -0.055956 ns (at least 0), s_axil_aresetn to u_control.u_clock_div.u_reset_sync.first_stage_reg/D; 1 of 6558 endpoints miss, by 0.05596 ns in all
   figures: ... cell_area_um2=2880.5 wire_length_um=4.0715e+05 power_mw=32.069 period_ns=1.176 setup_slack_ns=-0.055956 hold_slack_ns=0.004186 timed_endpoints=29707 ...
   SIGNOFF OPEN tmu_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both runs used ``--record`` and wrote their figures to ``runs/signoff.csv``. Setup on ``s_axil_aresetn`` is 6.2 ps worse than in the earlier clean build (-0.0497 ns), because the round's routing moved its wires. The port-fed slews are the same five pins.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran at both levels on the same databases, each with its own output folder. At a release nothing may be open, so a pending row no longer excuses a failure, and the record check compares the figures with ``runs/signoff.csv``.

.. code-block:: text

   $ signoff run signoff/tmu_tile.toml --release -j 4 --out build/signoff/tmu_tile.release    (18 min)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tmu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   $ signoff run signoff/tmu_top.toml --release -j 8 --out build/signoff/tmu_top.release     (28 min)
   FAIL  electrical   17 of 25 items passed, 263 s
   FAIL  slack        81 of 84 items passed, 275 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tmu_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The tile passes the release bars. The top fails them on the two checks that its sign-off leaves open, with the same figures, and passes every other check, the record among them.

Project checks
--------------

Each check ran once on the release build's final databases and sign-off's parasitics, beside the others. Flat timing reads ``s_axil_aresetn`` 8.3 ps worse than sign-off, because it counts the input's budget from the whole unit's mean arrival.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - ``make reset_xsim``
     - PASS, 3 cases (RTL, run in the clone at fc0946c, whose RTL and bench are those of 3648931)
     - 12
   * - ``make vt_mix``
     - PASS, SLVT share 0.0% (at most 32%)
     - 1
   * - ``make chains``
     - PASS, top 72 chains of 895 to 896 flops with 87 lockup latches, tile 9 chains of 865 to 866 flops
     - 6
   * - ``make scan_shift_sim``
     - PASS, 72 top and 9 tile chains shifted as the STIL definitions give them
     - 127
   * - ``make scan_shift_sim_bad_chain``
     - PASS, the shift fails as it must with two cells of chain 5 swapped (102 of 157,826 cell bits wrong)
     - 125
   * - ``make mbist_netlist_sim``
     - PASS, fault-free run passes and the stuck cell is found
     - 185
   * - ``make axil_capture_sim``
     - PASS, 8 captures launched at pulse 1 and captured at pulse 3; with the bad divider load it fails as it must (45 errors)
     - 115
   * - ``make clock_skew``
     - PASS, 76.4 ps at SS (571.2 to 647.6 ps, mean 604.7 ps) and 64.1 ps at FF over 64,496 registers
     - 204
   * - ``make flat_timing``
     - FAIL on one endpoint: setup -64.3 ps at SS in func, capture and mbist, ``s_axil_aresetn`` into its synchronizer; every other path meets setup, and hold is met in every mode at both corners (+13.7 ps at SS, +4.1 ps at FF), tile results into the reduction tree included (+14.3 ps at FF at the closest)
     - 1,953
   * - ``make power_loads``
     - PASS, workload 8.850 mW, capture 256.747 mW, idle 1.167 mW of standard cells at TT
     - 1,377
   * - ``make idle_power``
     - PASS, 13.19% of the workload (at most 15%)
     - 0
   * - ``make ir_drop``
     - PASS, 2.60% at tile 7 (VSS) at 1.25 times the capture load; a tile alone 0.80% (share 0.75%), the top at the tile pins 1.82% (share 2.25%)
     - 146
   * - ``make view_check``
     - FAIL, as in the tile's earlier builds: early clock-to-output up to 36.4 ps late at SS and 16.8 ps at FF, setup up to 7.5 ps and hold up to 7.0 ps at SS
     - 100

The power loads took most of their time building the two Verilator benches (571 and 561 s).

Views
-----

``make views-only`` wrote every view into ``build/views`` in 417 s and passed its own checks: the GDS of each level with its top cell, the eight tiles merged into the top and the four ``fakeram_256x64`` cells left empty, and the constraints of every mode read back without a warning.

Not checked
-----------

The sign-off runs and checks were not repeated from a second clean clone, so the claim that ``make signoff`` at 3648931 gives these databases rests on the stage hashes and on the tile's identical figures in two builds.
