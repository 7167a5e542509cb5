Tile clock tree, routing and sign-off, first pass
=================================================

The placed tile went through the new back-end stages: clock tree (BUFx12f, wires estimated on M5, clock nets on M4 to M6, then the mode constraints read again and setup and hold repaired at SS and FF with margins of 10 and 8 ps), global route with an adjustment of 0.25 on every layer, and detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Cells, area, utilization
   * - Placement, ideal clocks
     - +0.001 / 0 ns
     - +0.002 ns
     - 23,388, 4,657 um2, 59.1%
   * - Clock tree, after repair
     - -0.092 / -80.5 ns (2,078 endpoints)
     - -0.012 ns (3 endpoints)
     - 29,743, 5,339 um2, 67.7%
   * - Global route, after repair
     - -0.109 / -33.8 ns (1,233 endpoints)
     - -0.005 ns (27 endpoints)
     - 30,232, 5,379 um2, 68.2%

.. code-block:: text

   groute clock at SS: insertion mean 423.7 ps, earliest 407.0 ps, latest 471.4 ps over 7788 registers
   groute clock at FF: insertion mean 217.0 ps, earliest 206.3 ps, latest 253.9 ps over 7788 registers
   M2 50.64%  M3 51.86%  M4 41.58%  M5 23.00%  M6 13.68%   overflow 0

Two causes account for the setup misses, and neither is a routing problem.

- The root clock gate takes its enable straight from the ``cmd_*_valid`` pins, which the tile's constraints give 600 ps from the mean clock arrival. The gate sits at the root and is clocked about 340 ps before the mean, so its enable logic has about 130 ps and misses by 92 to 105 ps. The tile's timing view passes the same requirement to the top. The fix is either a valid sent one cycle early by the steering unit, so that the enable comes from a tile register, or a smaller budget for those pins with the top's command registers placed to meet it.
- The flow's own constraints time ``scan_en`` at 1.176 ns into about 7,800 scan-enable pins, and it misses by up to 109 ps. Sign-off times ``scan_en`` only in shift mode at 10 ns. The tile's flow constraints should relax it as the top's do.

Hold repair added 4,565 buffers at the clock tree and 386 at global route, mostly between the command registers on the root-gated clock and the entry flops one gate lower, and on scan paths. They took the tile from 59% to 68% and crowd M2: the detailed router's first pass left 18,625 markers, mostly end-of-line keep-outs and shorts on M2, and its second pass 4,350, at about 30 minutes a pass on 4 threads. The first detailed route was cut off in its third pass and restarted on 12 threads, and it ended with no marker after nine passes (65 minutes).

Routed tile and its sign-off
----------------------------

The ECO round repaired the 25 hold endpoints that extraction showed (-34 ps), but its incremental detailed route after 214 changed nets reported some 600,000 markers and was stopped. The tile's ECO repair is turned off by a level setting for now, and the routed database goes on unchanged.

.. code-block:: text

   final setup at SS: WNS 0.066 ns, TNS 0.000 ns
   final hold at FF: WNS -0.034 ns, TNS -0.242 ns
   final clock at SS: insertion mean 300.5 ps, earliest 292.0 ps, latest 430.0 ps over 7788 registers
   final area: 30232 cells, 5378.8 um2 of cells, 68.2% utilization with taps, 1759 clock tree cells

The first full sign-off run failed routing (13,715 markers, mostly corner spacing on M2 to M5), DRC and LVS (14 wires missing from the GDS), although the router had ended clean. The ECO stage had extracted parasitics before writing its database, and extraction drops the router's patch wires. The stage now writes the database first, and the second run passed routing, DRC and LVS.

.. code-block:: text

   SIGNOFF FAIL tmu_tile (not signed off): 22 passed; failed: mutants, slack, clocks, electrical, record
   slack:setup/func/SS   -0.083633 ns, cmd_hdr_valid to u_clock_gate.u_icg/ENA; 1 of 15626 endpoints miss
   slack:hold/func/FF    -0.005876 ns, g_entry[12].u_entry.seq[15]_reg/QN to g_entry[34].u_entry.seq[4]_reg/SI; 19 endpoints miss
   clocks:port_skew/func/SS/clk: 0.058861 ns (at most 0.0588), tile_rst_n_reg/CLK at 0.4568, mean 0.398
   electrical:slew/func/SS: 85 pins over; worst g_entry[10].u_entry.key[48]_reg/SE 0.5275 ns (at most 0.32)
   mutants:all: 83.333 % (at least 85), 25 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Checks passed
     - 19
     - 22
   * - Router markers
     - 13,715
     - 0
   * - DRC rules broken beyond a stock block
     - 6
     - 0
   * - GDS wires missing
     - 14
     - 0
   * - Setup at SS, hold at FF
     - -0.084, -0.006 ns
     - -0.084, -0.006 ns
   * - Clock skew inside the tile
     - 75 ps
     - 75 ps
   * - Static IR drop
     - 0.17% (limit 0.6%)
     - 0.17%
   * - Workload power of one tile
     - 1.05 mW
     - 1.05 mW

Equivalence, RTL comparison, structure, crossings, gate-level simulation, grid, power and IR pass. The misses that remain are the root gate's enable path, the unrepaired hold on scan paths, one port register 0.06 ps outside the port-skew window, the slew of the scan-enable tree, and the tile's own mutant draw at 83% (the first run drew with the workload run alone and caught 47%; the tile's bench now takes every run of the top's bench). All stand in signoff/pending. The picture is ``runs/tmu_tile_routed.png``.
