Tile clock tree and routing, first pass
=======================================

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

Hold repair added 4,565 buffers at the clock tree and 386 at global route, mostly between the command registers on the root-gated clock and the entry flops one gate lower, and on scan paths. They took the tile from 59% to 68% and crowd M2: the detailed router's first pass left 18,625 markers, mostly end-of-line keep-outs and shorts on M2, and its second pass 4,350, at about 30 minutes a pass on 4 threads. The first detailed route was cut off in its third pass and restarted on 12 threads.
