Both levels from a clean checkout
=================================

``make signoff THREADS=10`` ran from a fresh clone of 1755bf0 with an empty build folder, on an otherwise idle machine, starting at 14:11 on 2026-12-22. The documents changed after that commit; no input of any stage did. The clone stood outside the project's usual place, so sign-off's lock check found no lock to compare and reported N/A at both levels. This run therefore is not the release run: that one is to be made from the project's place with the lock present, followed by ``make views`` and the ``--release`` runs.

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
     - 16
     - 90
     - 197
     - 579
     - 2,986
     - 549
     - n/a
     - 58
   * - tmu_top
     - 17
     - 146
     - 304
     - 151
     - 556
     - 1,346
     - 747
     - 39

On an idle machine with 10 threads, the tile's detailed route took 50 minutes. The same route took 2 h 24 min to 2 h 32 min beside other runs. The ECO and post-route round at the top took a third of their time beside other runs.

Tile
----

``signoff run signoff/tmu_tile.toml -j 10`` on the rebuilt tile gave **SIGNOFF PASS**: 27 checks passed (DRC, LVS, routing, slack, electrical, gatesim 22 of 22, coverage and mutants among them), and lock, frozen, macros, antenna, rebuilt, levels and faults are not applicable. Its figures are those of the tile's earlier sign-off, to the last digit:

.. code-block:: text

   figures: bench_header_interval_cycles=11 synth_cells=23148 die_area_um2=8521.7 core_area_um2=7934 cell_area_um2=5330.7 wire_length_um=2.4083e+05 power_mw=0.96372 period_ns=1.176 setup_slack_ns=0.006257 hold_slack_ns=0.004109 timed_endpoints=54956 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS tmu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top
---

The top's layout is not the same as that of the post-route round (run "Top post-route round and the bench's AXI4-Lite reset model"). That round had run at other thread counts and beside other runs, from the third trial's routed database. The ECO's own timing before its routing met every path but ``s_axil_aresetn`` (SS: setup -39.5 ps, 1 failing, hold +12.5 ps; FF: setup +66.8 ps, hold +4.6 ps). After the ECO's routing, the post-route round read:

.. code-block:: text

   REPAIR report SS func: setup WNS -50.3 ps, TNS -253.2 ps, 23 failing; hold WNS 14.1 ps, TNS 0.0 ps, 0 failing
   REPAIR report FF func: setup WNS 53.8 ps, TNS 0.0 ps, 0 failing; hold WNS -1.2 ps, TNS -1.2 ps, 1 failing
   REPAIR size SS func: setup WNS -50.3 ps, TNS -59.1 ps, 2 failing; hold WNS 14.1 ps, TNS 0.0 ps, 0 failing
   after the round, every mode: SS setup -50.3 ps (s_axil_aresetn) and -8.8 ps (tile 3 into u_min_tree.column_seq[232]), hold +14.1 ps; FF setup +53.8 ps, hold +4.2 ps
   Router markers after the ECO: 0

The sizing met 21 of the 23 paths. Two were left:

- ``column_seq[232]``: the slowest stage of this path is the buffer ``wire8000`` (BUFx6f). One size up made the path slower (-32.8 ps as BUFx8), so the script kept the old size. It tries only the slowest stage of each path, so it never sized the stage behind it. That limits the script.
- ``s_axil_aresetn``: its hold buffer behaves as in the earlier round. A larger size slows the input (-55.0 ps).

The flow's own timing after the round (``reports/post_modes_func_SS.rpt``) still shows 16 slews over 0.32 ns at SS. Five are port-fed first buffers (``wire9625/A`` 0.3636 ns, the worst). Eleven are in the logic, up to 0.3291 ns, most on the net of ``_18656_``, whose own output reads 0.3271 ns. The round's slew step left them.

``signoff run signoff/tmu_top.toml -j 10`` on this top (26 min on an idle machine) passed every check but three. DRC, LVS, routing, grid, IR, parasitics, gatesim (22 of 22), clocks, coverage and mutants all passed. The three:

.. code-block:: text

   OPEN  electrical   17 of 25 items passed, 317 s
           fail slew/func/SS: 5 pins over; worst wire9625/A 0.3636 ns (at most 0.32), wire9681/A 0.3507 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire9625/A 0.3325 ns (at most 0.32)
   OPEN  slack        81 of 84 items passed, 318 s
           fail setup/func/SS: -0.049748 ns (at least 0), s_axil_aresetn to u_control.u_clock_div.u_reset_sync.first_stage_reg/D; 2 of 6558 endpoints miss, by 0.05751 ns in all
   PASS  drc          3 of 3 items passed, 1528 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 826, recorded as 832 (within 0.02)
   figures: ... cell_area_um2=2880.5 wire_length_um=4.0716e+05 power_mw=32.069 period_ns=1.176 setup_slack_ns=-0.049748 hold_slack_ns=0.00419 timed_endpoints=29707 ...
   SIGNOFF FAIL tmu_top (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Slack and electrical sit under their pending rows. The record check failed because ``runs/signoff.csv`` held the earlier layout's figures. The slews in the logic that the flow's report listed before the round's routing are gone in sign-off; the five port-fed pins are left. Hold is met in every mode and corner (+0.0042 ns).

The same sign-off ran again with ``--record`` (``-j 12``, 22 min) and gave the same figures. It wrote them to ``runs/signoff.csv`` for the top's lines, and the tile's lines stand as they were. Verdict: ``SIGNOFF OPEN tmu_top (not signed off): 26 passed; open: slack, electrical``. Everything that fails is on the pending list; the top is not signed off.
