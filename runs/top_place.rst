Top placement
=============

The top places the eight hardened tiles in two rows of four (north row R0, south row MX) with 10.05 um gaps, a 50.2 um spine between them, and the four SRAMs in two back-to-back pairs at the east end of the spine. Tile views came from the placed tile, so they carry no clock latency.

First run
---------

.. code-block:: text

   Setup at SS: WNS -0.241 ns, TNS -2.372 ns
   s_axil_arready   required 1377.00  actual 1467.89  slack -90.89
   s_axil_phase     required  201.00  actual  247.22  slack -46.22

The AXI4-Lite ready and valid outputs were forced low by the reset synchronizers, which are ``clk`` registers. A ``clk`` edge can fall between two ``axil_clk`` edges, so such a path has 1176 - 940 - 35 = 201 ps to the pin. The AXI4-Lite reset was moved onto an ``axil_clk`` synchronizer and the slave now sees the core reset at its own edges, so every AXI4-Lite output comes from an ``axil_clk`` register with 1,377 ps. The interface specification states the new reset timing.

Second run
----------

.. code-block:: text

   func, capture, mbist: setup at SS WNS 1.1 ps, hold at FF WNS 7.0 ps
   shift:                setup at SS WNS 1004.0 ps, hold at FF WNS 20.2 ps
   Die 407.376 x 243.000 um, 17177 own cells, 12 macros

The worst path is still ``s_axil_phase``, the ``clk`` register behind the only AXI4-Lite output that changes at every ``clk`` edge. It crosses the south tile row to its pin, and the output wire alone takes about 55 ps. It passes at placement with ideal clocks, and the clock tree decides it. One slew miss remains on the header-lane broadcast (332 ps against 320 ps). The flow's own constraints relax ``scan_en`` to eight core periods, because it is held low in every mode but shift, where sign-off times it at 10 ns.

Not run: clock tree, routing, IR, and the joining of the top's chain segments to the tiles' chains.
