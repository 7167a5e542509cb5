Trim of the AXI4-Lite reset input on the routed top, and flat timing on sign-off's constraints
==============================================================================================

The top built from a clean checkout of b894c6e (run "Both levels from a clean checkout with early clock-to-output views") missed setup on ``s_axil_aresetn`` into its synchronizer's first stage by 9.2 ps at SS in sign-off, and flat timing missed the same input by 35.5 ps. This run finds the cause of both, adds a scripted ECO stage on the routed database for the first (63d67e1), changes flat timing's constraints for the second (bd8ab81), and resumes the clean-checkout build from the new stage: ``make top-layout THREADS=8``, then sign-off of both levels and ``make -j4 checks THREADS=4`` in the same clone, at bd8ab81 and 2d0950f.

Cause of the setup miss
-----------------------

The flow's own timing and sign-off's agree on the routed top. The post-route round's port-register session was loaded the way the flow loads it (one corner, ``define_corners SS``, the flow's libraries, the wire settings) on sign-off's layout and parasitics. It read the path exactly as sign-off does, at -9.1975 ps, with the same 29.7 ps at the input port. The gap of about 7 ps that the last run recorded lies between the round's own timing and its routed result:

.. code-block:: text

   post-route round, after its hold repair (post_modes_func_SS.rpt), wires extracted before the round
     12.289   56.520   22.152 2652.888 ^ s_axil_aresetn (in)
      0.975   13.482   30.257 2683.145 ^ hold11240/Y (BUFx2_ASAP7_75t_L)
                              -2.455   slack (VIOLATED)
   sign-off of the routed result
     11.8725  0.0547   0.0297  2.6594 ^ s_axil_aresetn (in)
     1.0053   0.0134   0.0306  2.6901 ^ hold11240/Y (BUFx2_ASAP7_75t_L)
                              -0.0092   slack (VIOLATED)

The round's hold repair put ``hold11240`` between the port and the buffer that it drove, and the port's net kept its extracted wire. That wire has 1,261 ohm between the pin and its far end, and it no longer ends at the new load's pin. The round then timed the port 7.5 ps faster than the routed result. The path's window at SS is about 15 ps, so an error of that size decides it.

Fix: a trim stage on the routed round
-------------------------------------

A new stage, ``trim`` (``flow/top_eco_trim.tcl`` and ``flow/top_trim_ports.tcl``, output ``6_7_trim.odb``), runs after the post-route round on its routed and filled database:

- It extracts the round, and times every mode at both corners on that extraction (``reports/trim_before.txt``).
- It lists each input port whose worst path misses ``TRIM_SETUP_MARGIN_PS`` (3 ps) at SS and ends on a flop's data pin. With it go the cells whose size can move the path: the buffers on it, the flop's other Vt, and the chain of buffers that clocks the flop.
- In rounds, each size is tried alone in eight sessions, one for each corner and mode. A session applies the sizes kept so far, times the trial, and undoes it. The size kept is the one that raises most the least of the port's setup at SS (func, capture, mbist) and its hold at both corners (every mode). It must raise it by ``TRIM_GAIN_PS`` (0.3 ps) and move no other path, slew or load below where it was.
- Only sizes are made, so every net keeps the wire on which its change was timed.
- The sizes are made in a session of their own, and every mode is timed again. The cells are then legalized and their nets routed as in the post-route round. The routed result is extracted and timed again (``reports/trim_routed.txt``), and the stage fails if that last step cannot run.

.. code-block:: text

   TRIM list: s_axil_aresetn into u_control.u_clock_div.u_reset_sync.first_stage_reg/D, setup -9.20 ps, 12 cells to size
   Trim round 1: clkdivided_5_17628 as BUFx2_ASAP7_75t_R, least slack of s_axil_aresetn from -9.20 to 1.58 ps over 8 sessions
   Trim round 2: hold11240 as BUFx6f_ASAP7_75t_L, least slack of s_axil_aresetn from 1.58 to 4.93 ps over 8 sessions
   Trim round 3: clkdivided_4_17627 as BUFx3_ASAP7_75t_R, least slack of s_axil_aresetn from 4.93 to 5.79 ps over 8 sessions
   Trim round 4: no size raises a port's least slack by 0.3 ps
   Router markers after the ECO: 0
   REPAIR report SS func: setup WNS 6.1 ps, TNS 0.0 ps, 0 failing; hold WNS 6.0 ps, TNS 0.0 ps, 0 failing

Two of the sizes slow delay cells on the divided clock's leaf branch, and so move the synchronizer's capture about 12 ps later at SS. The third makes the first hold buffer faster. The register's clock moves towards the mean, and the port skew stays at 42.8 ps against the limit of 58.8 ps. The stage ran on a copy of the clean clone's build. Its database, stage hash, logs and reports were then copied into the clean clone's build, and ``make top-layout`` there found the same hash of its inputs and kept the result (``trim: inputs unchanged``). It took 2,389 s at 8 threads: 16 minutes of trials, three timings of every mode, and the routing of 5 changed nets and 50 neighbouring ones.

Cause of the flat timing miss, and its fix
------------------------------------------

Sign-off times the top with the tiles read as views, and its mean clock arrival leaves macros out. Each port budget therefore counts from the register nearest the mean of the top's own registers (476.9 ps at SS). Flat timing read the same source SDC on the flat unit, where that mean takes in the tiles' registers too (500.0 ps). This moved every port budget by 23.1 ps against the budget that sign-off holds the unit to. Flat timing now reads, for each mode and corner, the constraints as sign-off read them (``build/signoff/tmu_top/timing/MODE/CORNER/effective.sdc``, written in ns). Each budget then counts from the same register, and what remains between the two is the hierarchy's own effect. Beside placed netlists it still reads the mode's SDC and says that its budgets count from the flat mean. Beside final netlists, a missing ``effective.sdc`` fails the check. That failure was seen with ``FLAT_CONSTRAINTS`` naming an empty folder:

.. code-block:: text

   flat_timing: FAIL, no /tmp/none/func/SS/effective.sdc: run sign-off of the top first, or name a folder in FLAT_CONSTRAINTS

On the build before the trim, the new flat timing read ``s_axil_aresetn`` at -9.2 ps at SS, as sign-off did (it was -35.5 ps). ``cpl_ready`` met, and hold was +14.6 ps at SS and +3.1 ps at FF. These are the figures of the build before; the figures after the trim are below.

Sign-off runs
-------------

Sign-off of the tile and of the top were first started side by side. The top's run failed ``levels``, because the tile's run empties its own folder and the top found no run of the tile's that had judged its GDS. That top run also read 31.793 mW of capture power as 24.363 mW, and wrote that figure to ``runs/signoff.csv``. It failed ``slack`` as well, since the pending row of ``s_axil_aresetn`` no longer had a failure under it. The row was removed (2d0950f). The top was then signed off again, alone, beside the tile's finished run. That run passed every check but ``record``, which failed on the power figure written by the run before. A third run, alone and with ``--record``, gave **SIGNOFF PASS** with 29 checks and wrote the record. The levels are now signed off one after the other.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 275 s
   PASS  clocks       41 of 41 items passed, 452 s
   PASS  drc          3 of 3 items passed, 1898 s
   figures: ... power_mw=31.793 period_ns=1.176 setup_slack_ns=0.006116 hold_slack_ns=0.00376 timed_endpoints=29708 ...
   SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tmu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The project's checks (``make -j4 checks THREADS=4``, from 17:03 to 17:26) all pass:

- reset: 3 cases
- chain shift: 72 top and 9 tile chains
- MBIST on the final netlist
- Vt mix: 6.6% LVT, no SLVT
- flat timing
- clock skew: 85.1 ps at SS and 66.7 ps at FF
- power loads: 8.593, 257.271 and 1.040 mW
- idle power: 12.10%
- IR drop: 2.62% at tile 7 VSS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build of b894c6e
     - With the trim (bd8ab81, 2d0950f)
   * - Top sign-off
     - OPEN, slack on ``s_axil_aresetn``
     - **PASS**, 29 checks (``--record``, which wrote ``runs/signoff.csv``)
   * - ``s_axil_aresetn`` setup at SS, sign-off
     - -9.2 ps
     - +6.1 ps
   * - ``s_axil_aresetn`` hold at SS, func and shift, sign-off
     - +24.2 ps (func)
     - +6.0 ps (func), +5.6 ps (shift)
   * - ``s_axil_aresetn`` hold at FF, sign-off
     - +17.9 ps
     - +11.7 ps
   * - Worst setup and hold, sign-off
     - -9.2 ps, +3.8 ps
     - +6.1 ps, +3.8 ps
   * - Port skew, sign-off
     - 42.8 ps
     - 42.8 ps
   * - Flat timing
     - fails: -35.5 ps on ``s_axil_aresetn``, -0.1 ps on ``cpl_ready``
     - passes: setup +6.1 ps at SS; hold +5.6 ps at SS (shift), +3.1 ps at FF (inside a tile)
   * - Tile sign-off
     - PASS, 28 checks
     - PASS, 28 checks (rerun, figures equal)

After the records landed, the ``--release`` runs were made in the same clone, one after the other. They gave SIGNOFF PASS for the top (30 checks, the record compared) and for the tile (28 checks). ``make views-only`` wrote the hand-off views in 563 s, and ``.ci/run`` on a fresh clone of 6a82e90 with an empty HOME passed in 937 s.
