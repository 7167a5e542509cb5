Release 1.1 defects mended in one layout run
============================================

Five faults were found in Release 1.1 against *Zeya-TMU interface* and the requirements. Three needed RTL changes (841b550), one a constraint (2756a96) and one the flow's view session (a4a4832). A slew stage was added to the flow after the trim (a4a4832), because the new top ended with one driver over the slew limit. Both levels were laid out once from an empty build, the tile with ``make tile-layout THREADS=10`` and the top with ``make top-layout THREADS=8``, and signed off one after the other.

Faults and fixes
----------------

Queued holds of the input ports. ``hold_ports`` followed ``state_next != IDLE``, and a waiting flush or MBIST start began only from IDLE, so the ports opened for one edge between two operations. A post accepted there was discarded by the next operation. This happened at the end of a run with a flush waiting, at the end of a flush with a start pending, at the end of a run with a new start, and when a TAP reset cancelled a run with a flush waiting. The sequencer now begins the waiting operation at the edge at which the last one ends, so the ports stay held, and the STATUS bits switch at that edge.

AXI4-Lite request taken in a core reset. The readies are ``axil_clk`` registers, and they learned of the core reset only at an ``axil_clk`` edge already inside it. A request chosen at the edge before was taken in the reset and answered with SLVERR. A ready cannot be withdrawn at the edge at which the slave first sees a reset, so the core reset now passes six delay flops after its synchronizer, and the slave chooses and keeps a ready only while the synchronizer's output and all six stages are released. A request taken at edge t acts at t + 2 and is answered at t + 4, and the core enters reset at t + 5 at the earliest. The core is in reset from edge k + 8 through m + 7.

MBIST result across a core reset. A core reset cleared done and the result together, while the TAP's copy of done lags done by two TCK edges, so a capture could show done with a cleared result (``12'h001``). A core reset now clears done only. The result changes only when the next run starts, and the TAP masks it while its copy of done is low.

The top's views. The view session read only the standard cells and created only ``clk``, so ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n`` and ``scan_out[71:0]`` had no timing group. The session of each corner now reads the tile's and the SRAM's Liberty of that corner and creates ``tck`` on ``jtag_tck``.

Release of the AXI4-Lite reset. While the synchronized reset is low, the divider passes every ``clk`` edge, so the reset's release is launched at edge b + 1 and captured at b + 2, one ``clk`` period apart, and the constraints timed it over two. A ``set_max_delay`` of one ``clk`` period now covers every path between the engine's registers and its gates' enables in func, capture and mbist.

Slew stage. The post-route round left ``_18565_`` (AOI21x1_ASAP7_75t_R, 7 pins on net ``_03607_``) at 331.8 ps against the 320 ps limit. The round sizes a slew driver only within its Vt, and the AOI21 has no larger size. The new stage swaps such a driver to the low-Vt cell of the same size, which keeps the outline, the pins and the wires, and times every mode at both corners before and after:

.. code-block:: text

   SLEW _18565_: AOI21x1_ASAP7_75t_R to AOI21x1_ASAP7_75t_L
   SLEW at SS: 5 pins over the limit before, 1 drivers swapped, 0 pins over the limit after
   REPAIR report SS func: setup WNS -2.0 ps, TNS -2.0 ps, 1 failing; hold WNS 3.0 ps, TNS 0.0 ps, 0 failing

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - This build
   * - Ports between queued operations (``+test=mbist_abort``)
     - Open for one edge, a post accepted there lost
     - Held throughout, every post kept
   * - AXI4-Lite request at a core reset (``+test=resets``, 96 trials)
     - Handshake at the first ``axil_clk`` edge inside the reset, SLVERR
     - No handshake inside a reset, every taken request answered OKAY
   * - MBIST_STATUS captured across a core reset (``+test=mbist_reset_capture``)
     - ``12'h001``
     - ``12'h4DB`` or ``12'h000``
   * - Top's views, ports with a timing group at SS, TT and FF
     - 605 of 722 signal ports
     - 682 of 722 (the other 40 are constant outputs and unread inputs)
   * - Release of the AXI4-Lite reset
     - Timed over 2.352 ns
     - Timed over 1.176 ns
   * - Slew at the top
     - None over the limit
     - None over the limit, after the slew stage

Each new check of the bench failed on the RTL of Release 1.1 and passes on 841b550. The sign-off bench passes 15 of 15 items, and the fault bench 6 runs.

Sign-off and checks
-------------------

The tile's sign-off gives SIGNOFF PASS, with the record written by that run (setup +0.0167 ns, hold +0.0031 ns, the same layout figures as Release 1.1). Its power figure moved from 0.94016 to 0.88655 mW with the bench's new runs, so the tile was signed off again with ``--record``. The top's sign-off gives SIGNOFF OPEN on slack alone, with ``s_axil_aresetn`` listed in ``signoff/pending``, and writes the record (power 31.414 mW, port skew 36.9 ps). Its mutant check catches 28 of 30 and 19 of 20, and the survivors are the three that ``doc/verification.rst`` lists:

.. code-block:: text

   OPEN  slack        81 of 84 items passed
         fail setup/func/SS: -0.001998 ns (at least 0), s_axil_aresetn to u_control.u_clock_div.u_reset_sync.first_stage_reg/D
   PASS  electrical   25 of 25 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: slack

The trim stage raised the port's setup from -20.0 to +0.01 ps in its own timing, with ``clkdivided_4_17552`` and ``clkleaf_31`` as BUFx2_ASAP7_75t_R, and its routed result read -2.0 ps, as sign-off does. The path's hold is +3.0 ps at SS, so its window is 1.0 ps wide, against 12.1 ps on the build of Release 1.1. The clock tree of this build spreads the early and late arrivals at the synchronizer more, and no size on the path gives both checks a margin.

The new exception times the AXI4-Lite engine's register paths over one ``clk`` period. On sign-off's constraints and parasitics at SS, the worst of them has +510.6 ps, to the control gate's enable. The flow cloned the control and response gates (``u_icg_copy1``), which the exception's pattern ``u_*_gate.u_icg/ENA`` does not name. Their enables keep the two-period check, with 1,677.5 and 1,721.7 ps of slack, so they would meet one period by more than 500 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock_skew``
     - 78.2 ps at SS and 61.2 ps at FF over 64,502 registers, mean arrival 505.3 ps at SS
   * - ``make flat_timing``
     - fails on ``s_axil_aresetn`` alone, setup -2.0 ps at SS in func, capture and mbist, as in sign-off; hold +3.0 ps at SS and +3.1 ps at FF
   * - ``make chains scan_shift_sim``
     - 72 top and 9 tile chains shifted, 895 to 896 flops with 87 lockup latches
   * - ``make mbist_netlist_sim``
     - passes, ``12'h4DB`` for the stuck cell at macro 2, address 77, bit 13
   * - ``make axil_capture_sim``
     - passes, 8 captures from pulse 1 to pulse 3
   * - ``make vt_mix``
     - SLVT share 0.0%
   * - ``make power_loads idle_power ir_drop``
     - pass, 8.747 / 260.1 / 0.984 mW of standard cells at TT (workload, capture, idle), idle 11.25%; IR 2.64% at tile 7 (VSS), a tile alone 0.80% against its 0.75% share
   * - ``make view_check``
     - passes, worst -1.3 ps (early clock-to-output of ``res_seq[25]`` at SS)
   * - ``make top_view_check``
     - fails, 226 outputs and up to 126 inputs over 5 ps at each corner, worst -114.4 ps (early clock-to-output of ``scan_out[14]`` at FF)
   * - ``make reset_xsim``
     - fails, ``s_axil_bresp`` and ``s_axil_rresp`` unknown after reset in all three cases

What failed or went unchecked
-----------------------------

- The four-state reset simulation fails. The slave's response register (``error``) has no reset. Before 841b550 its input and its gate's enable carried core-reset terms (``response_error | ~core_reset_n`` and ``refuse``), and the simulation found ``s_axil_bresp`` and ``s_axil_rresp`` known after reset. Those terms went with the requests that a core reset could cut, and both outputs now stay unknown in simulation until the first response of their kind. Mending it needs an RTL change and another layout, which this run did not start.
- The first RTL of this run delayed the core reset by two flops. The bench then showed that a request chosen just before a reset was taken and cut by it, answered with SLVERR, so the delay was made six flops and the top laid out again from synthesis. That first top run was stopped in detailed routing.
- Icarus refused the enum assignment of the new sequencer (``state_next``), so the four-state simulation could not compile the RTL. A cast in f66d317 mends that and leaves the top's synthesized netlist byte-identical, so the layout was kept. The top's first sign-off, on 841b550, failed ``levels`` because the tile had been signed off before the last RTL change, so both levels were signed off again at f66d317.
- The top's views miss flat timing, as above. ``write_timing_model`` gives each output pin its wire's capacitance, which the reader adds to the external load, and the check drives the inputs through BUFx4, which a Liberty pin's single capacitance does not model. A fix in ``flow/view_tables.tcl`` would also change the tile's views, and so the top's layout inputs, and was not made.
- The constraint change of the AXI4-Lite engine and the slew stage were judged on this build only. The exception's pattern misses the cloned gates, as above.
- The power check could not build its workload bench at first, because Verilator stopped with an internal error on a fork of the new capture test once tracing was on. d5d6b72 moves the reset pulse out of the fork. Sign-off's bench passes on d5d6b72 and the fault bench's ``+test=mbist_reset_capture`` gives the same ten captures, but the sign-off runs above, their coverage and mutant checks among them, ran at f66d317 with the earlier form of that test.
- Flat timing and the clock skew ran on the constraints and parasitics that the top's first sign-off wrote for the same layout, because the second sign-off empties its folder while it runs.
- ``make views-only`` was not run on this build.
