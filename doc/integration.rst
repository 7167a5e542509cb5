Zeya-TMU integration
====================

You place one Zeya-TMU (``tmu_top``) for each port of the NIC. The unit is a hard block with its own clock tree and power grid, and it contains eight copies of the hardened match tile (``tmu_tile``) and four ``fakeram_256x64`` macros. You connect its clock, three resets, the register master, the streams, the supplies and the test controller. The ports and registers are defined in *Zeya-TMU interface*, and the floorplan and budgets are derived in *Zeya-TMU specification*.

Figures in this document come from the release build of Release 1.0 (layout of commit 3648931, run "Release 1.0"), unless another run is named. The tile is signed off. The top is not, and its open items are listed with their figures in the pending list of the sign-off configuration.

Hand-off views
--------------

``make views`` builds both levels to GDS and copies their views to ``build/views/``, one folder for each level. ``make views-only`` writes the views again from the present build without running the layout.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - File in ``build/views/LEVEL/``
   * - Layout (GDS)
     - ``tmu_top``, ``tmu_tile``
     - ``6_final.gds``
   * - Abstract (LEF)
     - ``tmu_top``, ``tmu_tile``
     - ``LEVEL.lef``
   * - Liberty, one for each corner (SS, TT, FF)
     - ``tmu_top``, ``tmu_tile``
     - ``LEVEL_CORNER.lib``
   * - Final netlist
     - ``tmu_top``, ``tmu_tile``
     - ``6_final.v``
   * - Parasitics (SPEF), one for each corner
     - ``tmu_top``, ``tmu_tile``
     - ``LEVEL_CORNER.spef``
   * - Constraints (SDC) of each mode
     - ``tmu_top`` (func, shift, capture, mbist), ``tmu_tile`` (func, shift, capture)
     - ``MODE.sdc``, written by OpenSTA from the final layout, so that it reads no other file
   * - Scan chain definitions (STIL) and a table of the chains
     - ``tmu_top``, ``tmu_tile``
     - ``LEVEL_chains.stil`` and ``LEVEL_chains.rst``, written by ``make chains``

The top's GDS contains the tiles. ASAP7 has one set of extraction rules, so the three SPEF files of a level carry the same parasitics. Each Liberty view is written by a timing run that loads only its own corner, because a run with several corners gives every view the slow clock-to-output. Each output has two clock-to-output arcs, the late one and an early one marked ``sdf_cond : "early"``, so that OpenSTA keeps both and times hold from the early arrival. Setup and hold at each input are tables over the input's edge rate. On the tile, the views agree with flat timing of its netlist within 1.3 ps at SS and FF (run "Tile view against flat timing"). A tool that keeps one arc for each pin pair reads hold at the registers that capture the unit's outputs up to 34 ps better at SS than flat timing does.

Outline
-------

The die is 407.376 by 243.000 um. Four tile columns of 92.286 um with three gaps of 10.044 um and a margin of 4.05 um on each side give its width. Two tile rows of 92.34 um around a 50.22 um spine, with the same margins, give its height. The north row is placed R0 and the south row MX, so every tile's pins face the spine, which runs from 96.39 to 146.61 um.

The floorplan script places the four SRAMs in two back-to-back pairs in the spine. Macros 0 and 1 stand between tile columns 2 and 3, where the tiles' pin edges have no pins, and macros 2 and 3 stand at the east end of the spine, beside the channel of the completion ports. The script derives the die from the tiles, the gaps and the spine height alone, so the outline does not change.

The unit routes signals on M2 to M7 and its supplies up to M9. The LEF blocks every metal layer from M1 to M9 over the unit, up to 3.9 um from its north edge. Route none of your own wires over the unit.

Pins
----

Headers and posts enter on the west edge and completions leave on the east edge, all within the height of the spine. The clock, the resets, AXI4-Lite, the TAP and the scan ports are on the south edge, and no pin is on the north edge. Place the NIC's receive path to the west of the unit and the completion consumer to the east. South pins stand on M7 tracks that clear the M7 supply straps. The LEF gives the exact position of every pin, each 0.2 um deep at the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
   * - West
     - ``post_*``, ``hdr_*``
     - M4
     - 292
   * - East
     - ``cpl_*``
     - M4
     - 178
   * - South, west of ``clk``
     - ``rst_n``, ``s_axil_aresetn``, ``s_axil_phase``, the AXI4-Lite slave, ``scan_in[23:0]``, ``scan_out[23:0]``
     - M7
     - 149
   * - South, at the end of the gap between tile columns 1 and 2 (x = 203.66 um)
     - ``clk``
     - M7
     - 1
   * - South, east of ``clk``
     - ``scan_en``, ``jtag_*``, ``scan_in[71:24]``, ``scan_out[71:24]``
     - M7
     - 102

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk``
     - Port ``clk``
     - 1.176 ns (850 MHz) in func, capture and mbist, 10 ns (100 MHz) in shift
     -
   * - ``axil_clk``
     - ``clk`` through the divider's clock gate, inside the unit
     - 2.352 ns, and that of ``clk`` in shift
     - Rises at every second rising edge of ``clk``, at the edge that ends a cycle in which ``s_axil_phase`` is high. While the AXI4-Lite reset acts it rises at every rising edge of ``clk``.
   * - ``tck``
     - Port ``jtag_tck``
     - 40 ns (25 MHz) or longer
     - Asynchronous to ``clk``

The unit balances its own tree from the ``clk`` pin, and the Liberty view of the top includes the insertion delay of that tree, so you can balance your own tree against it. In the release build (``make clock_skew`` on its final netlists and sign-off's parasitics), the unit's 64,496 core-clock registers are clocked 571.2 to 647.6 ps after the pin at SS, with a mean of 604.7 ps, and 302.9 to 367.0 ps at FF, with a mean of 330.9 ps. The skew over the unit is 76.4 ps at SS and 64.1 ps at FF, within the limit of 100 ps. In the build of the top's post-route round of 6295440 on the tile of caf0e9a (``make clock_skew`` at b083782), they are clocked 461.0 to 539.4 ps after the pin at SS, with a mean of 497.1 ps, and 244.2 to 304.8 ps at FF, with a mean of 273.9 ps; the skew is 78.3 ps at SS and 60.6 ps at FF. In the present build (the clean-checkout build of b894c6e with the trim stage of 63d67e1, run "Trim of the AXI4-Lite reset input on the routed top, and flat timing on sign-off's constraints"), they are clocked 453.8 to 539.0 ps after the pin at SS, with a mean of 500.0 ps, and 238.6 to 305.3 ps at FF, with a mean of 276.2 ps. The skew is 85.1 ps at SS and 66.7 ps at FF, and the top's own registers' mean is 476.9 ps at SS.

``axil_clk`` never appears at a pin. Paths between ``clk`` and ``axil_clk`` are timed as synchronous paths. ``tck`` needs no phase relation to ``clk``. The MBIST start bit and the TAP reset level reach the core through two-flop synchronizers, and ``test_mode`` changes only while ``rst_n`` and ``s_axil_aresetn`` are both asserted. On the way back, done passes a two-flop synchronizer on ``jtag_tck``, and the MBIST result is captured as data qualified by it. The constraints bound each of these crossings to one ``clk`` period and check no hold on them.

Register master and ``s_axil_phase``
------------------------------------

Your register master must run on ``clk`` and drive and sample the AXI4-Lite signals only at the ``clk`` edges that end a cycle in which ``s_axil_phase`` is high. The simplest way is to use ``s_axil_phase`` as the clock enable of every register of the master that drives or samples those signals. Time the AXI4-Lite signals as two-cycle paths of ``clk``. ``s_axil_phase`` is timed in a single ``clk`` period with the same 940 ps outside, so take it straight into the enable logic of the master and route it short.

While the AXI4-Lite reset is in effect ``s_axil_phase`` is high and the slave is clocked at every ``clk`` edge. The phase after the release is given in the section "Resets" of *Zeya-TMU interface*, and a core reset does not disturb it. If your master keeps its own divider instead, align that divider to ``s_axil_phase`` after every AXI4-Lite reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Hold asserted
     - Alone, it
   * - ``rst_n``
     - Two flops on ``clk``, then six delay flops
     - 1 ``clk`` cycle
     - empties the unit and clears the registers and MBIST done. The input ports are not ready, ``cpl_valid`` is low, and the AXI4-Lite slave keeps running, answers every request that it took before the reset and takes no new one until the reset ends.
   * - ``s_axil_aresetn``
     - Two flops on ``axil_clk``
     - 4 ``clk`` cycles
     - ends the slave's transaction and holds its valid and ready outputs low. The core keeps working.
   * - ``jtag_trst_n``
     - None, it acts asynchronously
     - A pulse, with or without ``jtag_tck``
     - resets the TAP, leaves test mode, clears the MBIST start bit and cancels an MBIST run.

``rst_n`` and ``s_axil_aresetn`` act synchronously, so keep ``clk`` running while either is asserted. You may assert and release them at any time, because both pass through synchronizers, and you may offer a transfer at the first edge after a reset ends. The exact edges are given in the section "Resets" of *Zeya-TMU interface*. Hold ``jtag_tms`` high while you release ``jtag_trst_n``, as IEEE 1149.1 expects.

At power-up, assert all three resets with ``clk`` and ``jtag_tck`` running, then release them in any order. The four-state reset simulation (``make reset_xsim``) does this and finds every control output known 12 ``clk`` cycles after the resets are asserted. The AXI4-Lite reset clears the response error, so ``s_axil_bresp`` and ``s_axil_rresp`` read OKAY until the first response. The check also passes with ``rst_n`` held low while ``s_axil_aresetn`` is released, and with a TRST pulse while TCK is stopped. Test mode may change only while ``rst_n`` and ``s_axil_aresetn`` are asserted, in the order given in the section "Test mode" of *Zeya-TMU interface*.

Port budgets
------------

Each budget is the part of the period that lies outside the unit, counted from the mean clock arrival at the top's own registers, so the insertion delay of the tree cancels. This is the mean that sign-off takes, with the tiles read as views: the tiles' registers are not among those registers, and the top's clock tree sets the top's registers ahead of the tiles'. In the present build their mean is 476.9 ps at SS, against 500.0 ps over the whole unit. The minimum delay outside is zero for every port. The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF. The source constraints take the mean arrival from a procedure of the sign-off installation (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). The SDC of the hand-off views needs no such procedure, because it counts every budget from the clock pin of the register whose arrival is nearest the mean (``-reference_pin``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, capture, mbist
     - shift
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``post_valid``, ``post_data``, ``post_ready``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - ``clk``
     - 590 ps
     - 590 ps
   * - ``rst_n``
     - ``clk``
     - 352.8 ps (30%)
     - 3,000 ps (30%)
   * - ``s_axil_aresetn``, ``s_axil_phase``
     - ``clk``
     - 940 ps
     - 940 ps
   * - Other ``s_axil_*``
     - ``axil_clk``, ``clk`` in shift
     - 940 ps
     - 940 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk``
     - 352.8 ps (30%), with ``scan_en`` held low
     - 3,000 ps (30%)
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``tck``
     - 10 ns (25%)
     - 10 ns (25%)
   * - ``jtag_trst_n``
     - None
     - At most 1,176 ps into the TAP, no removal check
     - The same

The modes set ``test_mode`` and ``scan_en`` as in the section "Modes" of *Zeya-TMU specification*.

Power
-----

The unit has one supply (VDD, 0.7 V nominal) and one ground (VSS). The LEF gives both as pins on the straps of the M9 mesh, 33 straps of 1.6 um a net. The grid ends in an M8 mesh (1.6 um straps at a 6.25 um pitch) and an M9 mesh (1.6 um straps at a 12.5 um pitch) over the whole outline, on M7 straps at a 5.4 um pitch. The M9 mesh has a VDD and a VSS pair on each side of every bump column, so that each pad covers two straps of its own net.

Feed the M9 mesh from package bumps with 16 um pads on a 50 um pitch, in 8 columns and 5 rows. The first bump is at (28.688, 21.500) um from the south-west corner and carries VDD, and VDD and VSS alternate along both rows and columns, 20 bumps each. The bump pattern follows from the die alone, so the new SRAM placement leaves it unchanged.

The static drop may be at most 3% of 0.7 V (21 mV) on each rail at 1.25 times the higher load, counted from the bumps. The top's grid takes 2.25% of it at the tile pins and the tile's own grid 0.75%. The drop in the package and the bumps is outside this budget and yours.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop at 1.25 times the capture load, final databases of the release build
     - 2.60% (18.2 mV at tile 7, VSS), of which the top's grid 1.82% and a tile alone 0.80% against its 0.75% share
     - ``make ir_drop``, run "Release 1.0"
   * - Static drop of the chosen grid on the placed top, at the placed capture load
     - 2.67% (18.7 mV), of which the top's grid 12.7 mV
     - Run "Top power grid for the IR limit"

On the first trial, the capture load rose from 169.4 mW on the placed databases to 260.9 mW on the routed ones, almost all of it in the tiles' clock trees below their root gates (run "Power breakdown of the loads"). The check loads each tile at every crossing of a top strap with the tile's supply pins, in proportion to the tile's own current map, and it reads a higher drop than an analysis with the tile's cells in place.

Power is the standard-cell power at TT, measured on the final databases by ``make power_loads idle_power``. It leaves out the four macros, which the power and IR analyses count at 3 mW each, so plan for 12 mW more.

.. list-table::
   :header-rows: 1

   * - Load
     - Activity
     - Power
   * - Full load (workload)
     - Full tiles and a header every 11 cycles, from the bench's workload run
     - 8.85 mW
   * - Capture
     - One capture cycle after a scan load with the scanned reset synchronizer stage and the flush register asserted at both levels, and the other bits random
     - 256.7 mW
   * - Idle
     - Full tiles and no traffic
     - 1.17 mW, 13.2% of full load against 15%

The figures come from the release build's final databases with sign-off's parasitics (``make power_loads idle_power``, run "Release 1.0"). On the first trial, idle power was 1.81 mW, of which 0.89 mW was a chain of delay buffers in each tile's clock tree ahead of its ungated reset register (run "Power breakdown of the loads"). The rebuilt tile builds that chain as described in the section "Clock structure" of *Zeya-TMU specification*, and a tile takes 0.052 mW at idle.

Test controller
---------------

The TAP carries IDCODE, BYPASS, SCAN, MBIST_CTRL and MBIST_STATUS. Its codes, the lengths and bit order of its registers, and the scan and MBIST procedures are given in the sections "TAP", "Test mode" and "MBIST" of *Zeya-TMU interface*. Take the chain order, lengths and sense from the chain definitions, never from the RTL. Drive ``scan_en`` low whenever test mode is off, because it drives the scan enable of every scan flop directly.

An MBIST run discards every posted receive, so agree the run with the firmware, which sees EVENTS.MBIST_DISCARD set afterwards. Keep ``cpl_ready`` high during the run, so that the completions in flight can drain. The MBIST simulation on the final netlists (``make mbist_netlist_sim``) passes a fault-free run and reports a stuck cell at the right macro and address. The chain shift simulation (``make scan_shift_sim``) shifts every chain of the final netlists after entering test mode through the TAP, and passes.

What is estimated
-----------------

- The macros have a typical timing view only. Their paths carry a 10% derate, early and late, at every corner, and every figure through them is an estimate.
- The macros count as 3 mW each in the power and IR figures.
- The kit ships no layout for ``fakeram_256x64``. The top's GDS holds four instances of an empty cell of that name, and you must merge the layout of the memory into that cell at chip level.
- ASAP7 has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to the pins of the cells, takes the macros as black boxes with their LEF pins, and extracts no device. DRC also takes the macros as black boxes, and it ran on 205 of the die's 1,025 windows.
- The IR check models each tile's load as points along its supply pins, as described in the section "Power".
