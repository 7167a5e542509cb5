Top clock tree, first trial
===========================

The top's clock tree was built by the stock builder from the stitched, placed top (``make -f flow/flow.mk LEVEL=tmu_top cts``), with BUFx12f buffers, wires estimated on M5, the SRAM clock pins taken off the tree and hung on a leaf afterwards, and ``-no_insertion_delay``, because the placed tile's view gives its clock pin the delay of an unbuffered net (5.8 ns at SS). The stage failed in hold repair.

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached (3861 hold buffers), hold still -259.5 ps

Arrivals after the tree, before repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (2,188)
     - Tile clock pins (8)
     - SRAM clock pins (4)
   * - SS
     - 540 ps mean, 307 to 707
     - 307 ps, 280 to 338
     - 417 ps, 344 to 466
   * - FF
     - 310 ps mean, 191 to 405
     - 189 ps, 164 to 217
     - 283 ps, 212 to 330

The tile's own tree adds 408 ps at SS, so the tiles' flops arrive about 175 ps after the top's mean, and arrivals over the whole unit spread from about 300 to 750 ps against the 100 ps skew limit. The top's tree alone spreads 400 ps, because its 18 gated branches are scattered along the spine (``u_steer.free_clk`` has 543 sinks at an average distance of 423 um) and the builder balances gated branches coarsely. With the tile view's latency set to the tile's real 408 ps the builder only delayed the root register tree, and the spread grew to 463 to 1,147 ps.

Hold at FF failed by up to 315 ps on ``clk`` to ``axil_clk``, where ``axil_clk`` showed 658 ps of latency against 310 ps for the ``clk`` registers. This is the slow corner's latency up to the divider being used at the fast corner when both corners share a session, so the repair chased misses that sign-off, one corner at a time, would not see.

Decisions for the next run: build the clock structure of the plan instead of the stock tree (a placed trunk from the south pin to the spine centre and along the spine to each column, the top's clock gates next to their taps, only the leaves built by the builder, and the taps that feed the top padded to the tiles' insertion delay), repair hold in a session that loads the FF corner alone, add ``repair_design`` for the slew of the ``test_mode`` and ``scan_en`` nets along the spine, and bound the global route's congestion iterations. Not run: global and detailed routing of the top.
