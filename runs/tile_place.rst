Tile placement
==============

The tile ran through synthesis, floorplan, power grid, scan-flop replacement, global placement, chain stitching, repair and detailed placement with 4 threads (3 min 51 s in all). Every flop is a scan flop (``SDFH``), in nine chains of 865 or 866.

.. code-block:: text

   Cells: 23388 placed, taps 1158 aside
   Threshold voltage: RVT 93.2%, LVT 6.8%, SLVT 0.0%
   Die 92.286 x 92.340 um, core 89.046 x 89.100 um
   Cell area 4656.9 um2, taps 33.8 um2, utilization 59.1% (cells and taps over core)
   Setup at SS: WNS 0.001 ns, TNS 0.000 ns, 0 failing endpoints
   Hold at FF: WNS 0.002 ns, TNS 0.000 ns, 0 failing endpoints

These figures use the flow's constraints, in which ``scan_en`` is live at the functional period, and the five worst paths are ``scan_en`` to scan-enable pins. With the functional mode's constraints the worst slack is +0.110 ns, on the age-matrix select (``match_vector`` to ``select_seq``). Shift mode has +6.18 ns. Clocks are ideal, and hold is reported but not repaired.

The floorplan check passed on this database. On a copy with the clock pin moved 25 um, one scan input tied to ``scan_en`` and the utilization setting changed to 50, it failed with four misses (utilization setting, clock pin, broken chain, chain balance). Early sign-off passed lock, placement taps, sdc, constrained and exceptions in func, shift and capture.

Not run: clock tree, routing, power, IR and the full sign-off.
