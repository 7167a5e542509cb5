Top clock balance on routed wires
=================================

The unit's core-clock skew was 128.8 ps at SS and 112.6 ps at FF on the first one-corner trial (``make clock_skew``), against 100 ps. This record reads the trial's routed tree, names the two causes, and gives the fix: the tree script balances against the routed tile's own insertion, and the ECO balances the top's leaves and the two trunks on the extracted wires before its timing repair.

What the trial's routed tree shows
----------------------------------

Arrivals read on the trial's final netlist with sign-off's parasitics, the tile taken as its view (a probe session outside the flow, one corner at a time; mid-point of early and late arrival):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers
     - Tiles' clock pins
     - Tile insertion used by the tree script
     - Routed tile insertion (its views)
   * - SS
     - mean 700.5 ps
     - 258.3 ps
     - 410.7 ps (estimated at the tile's tree stage)
     - 370.8 ps
   * - FF
     - mean 391.2 ps
     - 147.1 ps
     - 210.0 ps
     - 195.8 ps

1. The tree script balanced the top's trunks against the tile's insertion as estimated at the tile's tree stage, with the driving cell of the tile's constraints on its clock port. The routed tile's own insertion, as its views time it, is 40 ps less at SS and 14 ps less at FF, and the top's own routed tree came out 20 ps later than its estimate. The top's registers therefore arrive 71 ps after the tiles' mean at SS and 48 ps at FF.
2. Within the top, the clock gates farthest from column 2's tap (u_steer free-gate copy 9, post-lane copy 3, u_mbist, control copy 2, 45 to 51 um from the tap) are clocked up to 50 ps after the gates near it at FF, against 14 ps over the same distance in column 0, and their registers lead the top's latest arrival (447 ps at FF, against a bulk of 375 to 420 ps).

The flat figure is set by those two: the top's latest registers against the tiles' earliest.

Fix
---

* The tile's abstract stage writes the level's own insertion at each corner (``tmu_tile_SS_clock.txt``, ``tmu_tile_FF_clock.txt``) from the same session that writes its timing view, without a driving cell on the clock port. The top's tree script balances its trunks against those figures rather than against the tile's tree-stage estimate. A globally routed level is timed on its global routes (the placement estimate on M5 read the rebuilt tile's insertion at 247 ps at SS, against 343 ps on its routes).
* The top's ECO opens with a clock round (``flow/top_eco_balance.tcl``, ``flow/top_eco_clock.tcl``). In an FF session and then an SS session, each on the extracted wires, it groups the top's registers by the buffer that drives their clock pins, and gives every group the chain of BUFx2 ahead of that buffer that brings it nearest to the latest group at both corners. Wire delay is the same at both corners and a cell's is about twice as long at SS, so a group that is late by its wires is matched at one corner only; the chain is the one whose larger miss is smallest. The tiles' or the registers' trunk then takes the chain of BUFx12f that holds the unit's predicted skew within ``ECO_SKEW_TARGET_PS`` (80 ps) at both corners and moves the tiles' mean least against the top's, since the paths between the tiles and the top were repaired on that offset. The round routes its cells, extracts, and the timing repair of every mode then works on that extraction.

Test on the trial's routed database
-----------------------------------

The round was run on the trial's filled database with the old tile's views (``build/tmu_top_ecotest``, outside the stage list). Its report (``reports/eco_clock.txt``):

.. code-block:: text

   before at SS: top registers mean 700.5 ps, tiles' pins 258.3 ps + insertion 370.8 ps, trunk delay cell 25.0 ps
   before at FF: top registers mean 391.2 ps, tiles' pins 147.1 ps + insertion 195.8 ps, trunk delay cell 13.7 ps
   delay cell BUFx2_ASAP7_75t_R: 35.3 ps at SS (timed), 19.3 ps at FF (in proportion)
   after 414 leaf cells at SS: top registers 738.8 to 809.0 ps, mean +139.8 ps from the tiles' (+71.4 before); tiles' registers 611.8 to 674.8 ps
   after 414 leaf cells at FF: top registers 409.9 to 465.9 ps, mean +85.7 ps from the tiles' (+48.2 before); tiles' registers 328.4 to 379.3 ps
   trunk: 5 delay cells on the tile trunk, unit skew 72.1 ps at the worse corner (target 80 ps), offset moved 87.9 ps over both corners
   delay cells inserted: 419

With a target of 100 ps the round chose four trunk cells, for a predicted 97.1 ps. The predicted figures are the round's own; the measured ones are those of the rebuilt top below.

Two faults of the first version were found on this test and fixed: the routing of the round stopped on ODB-0370, because it reconnects a pin of each changed net and a dont_touch cell refuses that (the ECO's last routing had the same exposure), and a probe cell timed before the timer had updated read no arrival.

Preview on the rebuilt tile's global-route views
------------------------------------------------

While the rebuilt tile was in detailed routing, the top ran through its whole back end (flow of d683cff) on views of that tile written from its global routes (``ABSTRACT_SOURCE=6_2_groute``), as a preview of the top on the final tile; its GDS stage cannot run, since the source has no layout. Its clock round inserted 420 cells, 417 BUFx2 at the leaves and 3 BUFx12f on the tile trunk, for a predicted unit skew of 98.5 ps. The 80 ps target was out of reach because the tiles' clock pins themselves spread over 42 ps, the eastern ones latest. Its ECO's own timing after the last repair (``reports/eco_modes.txt``, one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -30.7 ps, ``s_axil_aresetn`` only
     - -4.5 ps, 1 endpoint
   * - FF
     - met
     - -0.6 ps in shift, 1 endpoint

The spread at the tile pins came from the east trunk. The tree script placed the trunk's buffers on a straight line from the root, and legalization moved those that fell on an SRAM pair's keep-out to its east side, so the trunk ran 120 um east from the centre and 69 um back before it reached the eastern taps. The script now places each trunk buffer clear of the macros' keep-outs on the side nearer its source (``clear_of_macros`` in ``flow/top_cts.tcl``, commit 475a7dc); in a tree-stage session on the preview's placement the east trunk's buffers then spanned 284.9 um of wire to the last tap, against 323.5 um before. The top on the final tile is built with it.

Preview with the trunk fix
--------------------------

The preview was run again with the flow of f316cfe (the trunk fix included) on views written from the global routes of the tile built at d2d96d5, whose insertion they give as 330.5 ps at SS and 180.4 ps at FF. Stage times on 4 threads beside the tile's detailed route: tree 576 s, global route 428 s (no overflow), detailed route 2,936 s, ECO 5,841 s.

.. code-block:: text

   cts_built clock at SS: registers mean 593.7 ps, 574.2 to 653.5 ps over 2188
   cts_built clock at SS: tiles mean 262.6 ps, 252.2 to 267.6 ps over 8 pins
   cts_built clock at FF: tiles mean 150.7 ps, 141.5 to 154.1 ps over 8 pins
   after 411 leaf cells at SS: top registers 607.2 to 653.4 ps, mean +57.9 ps from the tiles' (+6.7 before); tiles' registers 533.4 to 604.3 ps
   after 411 leaf cells at FF: top registers 322.9 to 364.5 ps, mean +29.5 ps from the tiles' (+1.3 before); tiles' registers 283.6 to 344.9 ps
   trunk: 2 delay cells on the tile trunk, unit skew 72.1 ps at the worse corner (target 80 ps), offset moved 5.0 ps over both corners

The tiles' clock pins now spread over 15 ps at SS, against 42 ps in the first preview, and before the round the top's registers lay within 7 ps of the tiles' mean at SS, so the tree script's balance against the tile's own insertion holds on routed wires. The round predicts 72.1 ps of unit skew. The top's own registers still spread over 79 ps at SS after the tree, because seven leaf groups (``clkleaf_127`` to ``clkleaf_133``, 41 registers) arrive 617 to 641 ps against a bulk of 550 to 600 ps, and the round brings the bulk up to them with 411 BUFx2.

The ECO's timing after its last repair, one corner a session (``reports/eco_modes.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -28.6 ps, ``s_axil_aresetn`` only
     - -0.1 ps in func, capture and mbist, -0.2 ps in shift, 1 endpoint each
   * - FF
     - met (+75.0 ps)
     - met (+2.2 ps in shift, +3.5 ps in the other modes)

The same reports list 12 pins at SS over the 320 ps slew limit, up to 365.7 ps, on the outputs of ``_27006_`` and ``_26908_``, the inputs of the repair buffers ``wire9635``, ``wire9636``, ``wire9687``, ``wire9690``, ``wire9718`` and ``wire11443``, and the enable pins of the free gate's copies 5 to 8. A second slew repair after the setup repair (a ``design`` session at SS, 0a339da) was tried on this database: it found 6 violators, resized and buffered none of them, and left the 12 pins as they were, so it was dropped again (7c27b28). These nets are timed from the extraction, and a repair that works on estimates does not see them as it sees an unrouted net.

The one setup miss is the AXI4-Lite reset input into the first stage of its synchronizer. The ECO's reports give both checks of that path:

.. list-table::
   :header-rows: 1

   * - Check
     - Reference pin's latency
     - Synchronizer's clock
     - Data path
     - Slack
   * - Setup at SS (late reference, early capture)
     - 662.4 ps
     - 551.8 ps
     - 101.4 ps, four hold buffers among it
     - -28.6 ps
   * - Hold at FF (early reference, late capture)
     - 311.3 ps
     - 337.2 ps
     - 47.4 ps
     - +3.5 ps

The budget leaves 1,176 - 940 - 35 = 201 ps for the data path, the setup time and the clock difference at SS. The capture clock's path shares none of the reference pin's (no reconvergence credit), so the 5% derate acts on both whole latencies, about 60 ps at SS and 32 ps at FF. Beyond the derate, the synchronizer's clock arrives about 49 ps ahead of the reference at SS while the two are equal at FF, because the divided clock's branch carries more wire delay, which does not scale with the corner, and the register trunk more cell delay. A buffer in either the data or the clock path moves setup at SS and hold at FF by amounts in the ratio of about 1.8 to 2, so with hold at +3.5 ps no such buffer can recover 28.6 ps of setup: the two checks together miss by 25 ps. Closing the path needs the divided clock's branch to track the register trunk across corners, or less insertion on both.

The setup miss on ``s_axil_aresetn`` is the reset input's budget and not a balance: the interface gives it 940 ps of the 1,176 ps cycle from ``clk``, which leaves 236 ps; the 35 ps setup uncertainty, the synchronizer flop's setup time and the OCV derate on the unshared parts of the launch reference's and the capture clock's trees (about 96 and 90 ps at SS) take more than that (the analysis of the preview's path put the shortfall at about 34 ps). No placement of the synchronizer meets it at the present insertion; it needs about 120 ps less insertion on the divided clock's branch, or a reset budget counted from a reference closer to the synchronizer. A set_max_delay with ``-ignore_clock_latency`` on the input was tried and dropped, because OpenSTA still counts the reference pin's latency in the arrival.

The databases of the preview were not kept.

Cost and open points
--------------------

* On the test the chains raised the top's mean insertion by 68 ps at SS and 37 ps at FF, and the trunk chain the tiles' by 125 and 68 ps: the unit's insertion grows by the lateness of its latest group.
* Moving the tiles' mean towards the top's costs the paths from the tiles' results into the reduction tree the setup time that the routed offset had given them; their repair follows in the ECO.
* The lateness of the far gates on one tap is a fault of the tree's structure (one BUFx12f tap drives every gate of a column over up to 54 um); the round compensates for it and does not remove it.
