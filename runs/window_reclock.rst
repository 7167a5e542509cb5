Reclock of the AXI4-Lite reset synchronizer, and the last Release 1.1 defects
==============================================================================

The build of 841b550 left ``s_axil_aresetn`` 2.0 ps short of setup at SS, with a window (setup plus hold) of 1.0 ps. The four-state reset simulation failed on ``s_axil_bresp`` and ``s_axil_rresp``, the top's views missed flat timing by up to 114.4 ps, and the one-period exception of the AXI4-Lite engine missed the tree builder's copies of its clock gates. This run mends all four and lays the top out once more from synthesis with ``make top-layout THREADS=8``. The tile's layout is unchanged.

Causes and fixes
----------------

The window is what the derates leave of the input's budget: 236 ps after the 940 ps input delay, less uncertainty, setup and hold times, and the early-to-late spread of the reference register's clock, of the capture register's clock and of the data path's cells. The synchronizer's first stage sat at the end of the divided clock's delay chain, behind five hold buffers that matched it, so about 10 ps of window went to cells on both sides. The trim stage now begins with a reclock (``flow/top_window.tcl``): each net of the register's own delay chain is estimated as its clock, with the first buffers of the input's path kept and the rest moved to the path into the second stage, at SS and FF. The best is taken where the second stage keeps 15 ps of hold and the register stays within 80 ps of the mean of ``axil_clk`` (sign-off's limit 117.6 ps). Only pins change nets, and the changed nets are routed as an ECO. The trim then lists the reclocked input whatever its setup, so that its hold in shift is judged too, and an input that ends at a clock gate's enable.

.. code-block:: text

   SS WINDOW present: setup -56.863182 ps, hold 60.16 ps, next stage hold 49.65 ps, clock 461.8 to 532.9 ps
   Window: present least -56.86 ps, best clkdivided_net_3_111545 1 at -1.04 ps
   WINDOW apply: u_control.u_clock_div.u_reset_sync.first_stage_reg on clkdivided_net_3_111545, 1 of 5 buffers kept
   Trim round 1: clkdivided_1_911552 as BUFx4f_ASAP7_75t_L, least slack of s_axil_aresetn from -0.01 to 1.58 ps
   Trim round 1: input6940 as BUFx12f_ASAP7_75t_L, least slack of post_valid from -8.33 to 29.88 ps
   REPAIR report SS func: setup WNS 1.8 ps, TNS 0.0 ps, 0 failing; hold WNS 8.4 ps, TNS 0.0 ps, 0 failing

The estimate is optimistic: it gave setup 16.6 and hold 4.8 ps at SS for the chosen tap, and the routed result read 3.7 and 1.8 ps, because the one kept buffer (BUFx2) now drives the whole wire to the register. On the layout of 841b550 the same step routed to 10.6 and 3.4 ps against an estimate of 20.9 and 7.1 ps.

The slave's response register had no reset, so ``s_axil_bresp`` and ``s_axil_rresp`` stayed unknown until the first response. Its gate now also opens in the AXI4-Lite reset, which loads the error with 0 (830bbf1). The one-period exception names ``u_icg*/ENA`` (830bbf1). The top's views read their boundary wires anew at each external load and time their inputs from the interface's driving cell (a77b3b6): ``write_timing_model`` leaves out the wire's resistance, and OpenSTA kept the first reduced wire of each output through the load sweep.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Build of 841b550
     - This build
   * - ``s_axil_aresetn`` at SS, sign-off
     - setup -2.0 ps, hold +3.0 ps
     - every path met, worst setup +1.8 ps, worst hold +3.5 ps
   * - ``make reset_xsim``
     - fails, ``s_axil_bresp`` and ``s_axil_rresp`` unknown
     - passes, 3 cases
   * - ``make top_view_check``
     - fails, worst -114.4 ps
     - passes, worst -4.4 ps (setup of ``scan_en`` at SS)
   * - ``make flat_timing``
     - fails on ``s_axil_aresetn``
     - no failing endpoint at SS in func, shift and capture, setup +1.8 ps
   * - ``make power_loads idle_power``, standard cells at TT
     - workload 8.747, capture 260.1, idle 0.984 mW (11.25%)
     - workload 8.798, capture 257.420, idle 1.020 mW (11.59%, limit 15%)
   * - ``make ir_drop``, at 1.25 times the capture load
     - 2.64%, a tile alone 0.80%
     - 2.67% (18.705 mV at tile 7 VSS), a tile alone 0.80% against its 0.75% share

Sign-off of the top with ``--record`` passed every check but one: the pending row of ``s_axil_aresetn`` had nothing failing under it, which sign-off counts as a failure, so the row was removed. The second run gives SIGNOFF PASS with 29 checks and writes the record (setup +0.0018 ns, hold +0.0035 ns, power 31.474 mW). Flat timing passes in every mode at SS and FF, and the core-clock skew is 77.6 ps at SS and 62.3 ps at FF. Mutants: 27 of 30 and 18 of 20 (at least 26 and 14). Two survivors are new to this draw and are listed in *Zeya-TMU verification plan*, section "Surviving mutants". The tile's sign-off after the RTL change gave SIGNOFF PASS with its record unchanged. Scan shift, netlist MBIST, AXI4-Lite capture, Vt mix and the tile's view check pass on this build. The power loads, idle power and IR drop (``make power_loads idle_power ir_drop``, 25 min, on the sign-off parasitics of this build) pass, and ``make views-only`` wrote the hand-off views of both levels in 452 s, each Liberty view in a session of its own corner.

What failed or went unchecked
-----------------------------

- The first trim on the new layout listed only inputs missing setup, and left ``s_axil_aresetn`` at -0.012 ps of hold in shift at SS and ``post_valid`` at -8.3 ps of setup into the steering unit's control gate enable. The trim was stopped and run again with the wider listing (60379f1).
- The reclock's estimate misjudges the kept buffer's new wire, by 10 to 13 ps of setup on both layouts tried.
- Flat timing and the clock skew check ran on a copy of the first sign-off's constraints and parasitics, beside the second sign-off.
- The mutant that takes the reset term out of the completion slots' valid gate survived this build's first sign-off, because no run started from a power-up state with the tail slot valid and the head slot empty. The power-up bench (37441a1) catches it, and the top's sign-off run again at that commit gives SIGNOFF PASS with 29 checks, mutants 27 of 30 and 19 of 20, and the record unchanged (32 min at ``-j 10``).
