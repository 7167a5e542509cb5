# Zeya-TMU

Zeya-TMU is the posted-receive tag-matching unit of one port of a four-port HPC NIC, built in ASAP7 at 850 MHz. Firmware posts receives on a 192-bit stream, the receive path presents the match key of every arriving message on a 96-bit header stream, and the unit answers each header with a 176-bit completion that carries the descriptor of the oldest matching receive, or a no-match flag. Eight hardened match tiles of 48 CAM entries each hold the receives, and the top level holds the steering unit, the reduction tree, four 256x64 descriptor SRAMs, the AXI4-Lite register file, a JTAG TAP with scan and March C- MBIST. The unit sustains one header every 11 cycles (77 million matches per second).

![Routed top level](runs/tmu_top_routed.png)

*Routed top level of the third one-corner trial (layout of f8b26ea, drawn by `flow/routed_picture.py`): the eight tiles, the SRAM pairs between tile columns 2 and 3 and at the east end, the top's cells by unit, and the clock trunks.*

## Targets and results

The design is **not signed off**: the tile is, the top is not. The figures below come from these runs:

- The tile is the rebuild of d2d96d5 with its ECO's four hold buffers (tile flow of a307795). It was signed off again at 5fc96a8, after the bench's change, on the unchanged layout: **SIGNOFF PASS**, every check, setup +0.0063 ns and hold +0.0041 ns (runs "Tile rebuild for routing time, slew, hold and idle power" and "Top post-route round and the bench's AXI4-Lite reset model").
- The top is the third one-corner trial (flow of f8b26ea) taken on by the post-route round (flow of 77721ee with the 20 ps margin of 2615a41, on the same tile's views). Sign-off's slack and electrical checks on it (`--only slack,electrical`) leave setup -0.0360 ns at SS on `s_axil_aresetn` alone, hold met (+0.0033 ns), and 9 port-fed slews at SS and one at TT. Its full sign-off (`-j 6 --record` with the pending rows of 1755bf0) had passed every check up to DRC, gatesim among them (22 of 22), when the machine stopped; the stop also lost that layout, so DRC, routing and the top's verdict on it are not known, and flat timing, skew, power and IR did not end on it (run "Top post-route round and the bench's AXI4-Lite reset model").
- Where a row names the third trial, the figure is that layout's full sign-off (`signoff run signoff/tmu_top.toml -j 8 --record` at f8b26ea, 58 min: SIGNOFF FAIL on gatesim, slack and electrical open, every other check passing, DRC and LVS among them) or its project checks (run "Top on the signed-off tile, third one-corner trial").
- `make signoff THREADS=10` from a clean clone of 1755bf0 with an empty build folder (run "Both levels from a clean checkout", 14:11 on 2026-12-22) rebuilt both layouts from committed files in 2 h 20 min. Its tile gave **SIGNOFF PASS** with the same figures to the last digit. Its top came out as a layout of its own: the post-route round left `s_axil_aresetn` at -50.3 ps, one path of tile 3 into the reduction tree at -8.8 ps and 16 slews at SS. The top's sign-off on it first gave SIGNOFF FAIL on the record check only, because `runs/signoff.csv` still held the earlier layout's figures. Run again with `--record` on the same layout, it gives **SIGNOFF OPEN**: every failure is on the pending list. Slack (setup -0.0497 ns on 2 endpoints, hold +0.0042 ns) and electrical (5 port-fed slews at SS, 1 at TT) are open under their pending rows. Every other check passed, DRC, LVS, routing, IR and gatesim (22 of 22) among them. The clone stood outside the project's place, so the lock check was not applicable, and the run is not the release run. Where a row of the table names no other run, the top's figures are this run's.

The table gives the figures of those runs unless a row names another. Every miss stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Header interval with full tiles | at most 11 cycles | 11.00 | bench `+test=workload`, sign-off `bench` |
| Tile, routed, sign-off timing | no negative slack, every mode | setup +0.0063 ns, hold +0.0041 ns, met in every mode and corner | runs/tile_rebuild.rst |
| Top, routed, sign-off timing | no negative slack, every mode | clean build: setup -0.0497 ns at SS on 2 endpoints in func, capture and mbist, `s_axil_aresetn` into the AXI4-Lite reset synchronizer and one path of tile 3 into the reduction tree (-0.0078 ns); hold +0.0042 ns, met in every mode and corner (earlier post-route round: setup -0.0360 ns on `s_axil_aresetn` alone; third trial: -0.0364 ns on 17 endpoints) | runs/clean_build.rst |
| Top, the flow's own timing after the post-route round, one corner a session | no negative slack | clean build: SS setup -50.3 ps on `s_axil_aresetn` and -8.8 ps on tile 3 into `column_seq[232]`, hold +14.1 ps; FF setup +53.8 ps, hold +4.2 ps; shift met at both corners (earlier round: -36.6 ps on `s_axil_aresetn` alone) | runs/clean_build.rst |
| Top global route | no overflow | 0 | runs/top_third_trial.rst |
| Tile DRC, LVS, routing | clean | clean | runs/tile_rebuild.rst |
| Top DRC, routing, LVS, grid and IR in sign-off | clean | clean build: DRC, LVS, routing, grid, IR and parasitics pass, 0 router markers | runs/clean_build.rst |
| Tile size | 23,000 cells planned, 46,000 ceiling | 23,148 at synthesis, 29,498 routed | runs/tile_size.rst, runs/tile_rebuild.rst |
| Top's own size | 16,000 cells planned, 32,000 ceiling | 15,283 at synthesis, 21,568 routed | runs/top_third_trial.rst |
| Outline | tile 8,530 um2, top 99,000 um2 | 8,521.7 and 98,992.4 um2 | sign-off `size` |
| SLVT share | at most 32% of cells | 0% of 257,545 cells | `make vt_mix`, post-route layout |
| Line and branch coverage | 90% each | 100% and 100% with the fault bench (99.0% and 96.5% by the main bench alone) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20; tile 28 of 30 and 20 of 20 | sign-off `mutants` |
| Core-clock skew | 100 ps | 77.6 ps at SS, 70.1 ps at FF over every register and SRAM of the unit (second trial: 149.7 and 101.3 ps, set by the SRAMs) | `make clock_skew` |
| Port skew | 58.8 ps | passes | sign-off `clocks` |
| Slew | 0.32 ns | top, clean build: 5 pins at SS up to 0.3636 ns and one at TT (0.3325 ns), each the first buffer behind a south-edge input port; the logic's slews met (earlier round: 9 and 1; third trial: 16 pins); tile: none | sign-off `electrical`, runs/clean_build.rst |
| Flat timing of the unit | no negative slack | setup at SS -48.0 ps on 21 endpoints in func, capture and mbist: `s_axil_aresetn` (-48.0 ps) and tile 3's results into the reduction tree (-29.1 ps, within 1.1 ps of sign-off through the tile's view); hold at FF -2.1 ps on 2 endpoints in every mode: tile 0's result into the tree and the scan path that sign-off finds; hold at SS met (+11.8 ps) (second trial: setup -49.1 ps on 41 endpoints, hold met); on the post-route layout the run did not end (partial: setup -47.3 ps at SS in mbist on 2 endpoints, -5.2 ps in capture into tile 3's clock-gate enable) | `make flat_timing`, third trial |
| Power, workload / capture / idle | idle at most 15% of the workload | 8.81 / 257.0 / 1.14 mW of standard cells at TT: idle is 12.9%, on the second trial (not run on the third) | `make power_loads idle_power` |
| Static IR drop | 3% at 1.25 times the higher load | 2.62% at tile 7 (VSS), of which the top's grid 1.83% against its 2.25% share and a tile alone 0.81% against its 0.75% share, on the second trial (not run on the third) | `make ir_drop` |
| Scan | 72 chains, longest within 3% of the mean | 72 chains of 895 to 896 flops, 88 lockup latches; shift through every chain passes against the STIL chain definitions | `make chains scan_shift_sim`, post-route layout |
| MBIST on the final netlist | passes | passes through the TAP, and reports a stuck cell at the right macro and address | `make mbist_netlist_sim`, post-route layout |
| AXI4-Lite capture | launch at the first, capture at the third of three pulses | passes (it failed as it must with the divider loaded wrongly, on the second trial) | `make axil_capture_sim`, post-route layout |
| Four-state reset | no unknown control output after reset | passes | `make reset_xsim`, post-route layout |
| Sign-off | SIGNOFF PASS at both levels | clean build: tile PASS; top OPEN (slack and electrical under their pending rows, every other check passing; not signed off) | runs/clean_build.rst |

## Status

RTL freeze is declared at commit 75e9d21. From there on, an RTL change needs a reason from a report, a review or a failing test; none was made since.

Closed since the third one-corner trial (run "Top post-route round and the bench's AXI4-Lite reset model"):

- Gate-level simulation from the random start seed 2. A trace of the failing run showed the design right and the bench wrong: the AXI4-Lite reset synchronizer powered up released, as it may, and the bench's model of it started in reset and armed its checks two edges early. The model now starts released (5fc96a8), and all 22 bench runs on the final netlist pass.
- Tile 3's results and the two paths inside the reduction tree, and the tree's slews: a post-route round (stage `6_6_post`) now times the routed ECO every mode at both corners, sizes by script the slowest stage of each path within 20 ps at SS, repairs hold mode by mode and routes the changes.
- The scan-path hold at FF (+0.0033 ns after the round).
- The reading pass of the flow scripts, the project's checks and the test cases: shared procedures in `flow/stitch_procs.tcl`, `scripts/check_procs.tcl`, `scripts/sta_procs.tcl` and `scripts/netlist_sim.sh`, unused code removed; the floorplan, stitched netlist and global route were compared with those of the build before it and are the same.

Open, each in `signoff/pending` with its figure:

- The AXI4-Lite reset input misses setup by 49.7 ps at SS in the clean build (36.0 ps after the earlier round). OpenSTA gives an input delay counted from a reference pin no reconvergence credit (0 ps on this path, in func and in shift alike, against 62.3 ps from the same reference register to a register), so the 5% derate acts on both whole latencies, and the window at SS is about 26 ps short: setup -36.0 ps against hold +10.4 ps in the earlier round. Sizing its hold buffers slows it further, since they load the port's wire. It needs less insertion on both ends.
- One path of tile 3 into the reduction tree's `column_seq[232]` misses setup by 7.8 ps at SS in the clean build: the post-route sizing tries only the slowest stage of a path, and that stage, a BUFx6f, got slower one size up.
- Five slews at SS up to 0.3636 ns and one at TT (clean build), each the first buffer behind a south-edge input port: these ports stand over the south row of tiles, which has no rows, so each feeds about 100 um of M7 from the interface's BUFx4; wires of twice M7's width break the kit's Rect Only rule on M7.
- Flat timing: on the third trial, setup at SS misses by up to 48.0 ps on 21 endpoints (the AXI4-Lite reset input and tile 3's results), hold at FF by 2.1 ps on tile 0's result into the tree and 0.4 ps on a scan path. Its run on the post-route layout was cut off; its partial reading adds a 5.2 ps capture miss into tile 3's clock-gate enable.
- A tile's own grid reads 0.81% against its 0.75% share of the IR limit, inside a unit total that passes (2.62%, second trial).
- The tile's Liberty view reads early clock-to-output later than flat timing by up to 36.4 ps at SS (`make view_check`), and its scalar setup and hold come from ideal input edges; the tile's flow keeps 20 ps of hold at its result outputs for the first.
- Flat timing, clock skew, the power loads, idle power, IR and the chain, MBIST, reset and capture simulations have not run on the clean build's layout; they ran on the earlier post-route layout (those that ended, all passing) or on the third and second trials.
- The release run (`make signoff` from the project's place with the lock present, then `make views`, the `--release` runs and the `v1.0` tag) is not made: the top is not signed off.
- The kit has no layout for `fakeram_256x64`: the four SRAMs are black boxes in LVS and empty cells in the top's GDS, and the integrator merges the memory's layout into that cell (see the integration notes).

Three top mutants and two tile mutants survive, for the reasons given in `doc/verification.rst`.

## Using the repository

The project needs the tools of this machine: `signoff` (the sign-off command, in `/opt/signoff`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and `rumur` from Debian for the protocol models. `make install` installs the Debian packages and checks the rest.

| Command | What it does |
|---|---|
| `make signoff` | Both levels to GDS (`make tile-layout top-layout`), then the full sign-off of each |
| `make views` | The hand-off views of both levels in `build/views/`: GDS, LEF, Liberty and SPEF by corner, netlist and the SDC of every mode |
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow of both levels through placement, the floorplan check, and early sign-off of both levels |
| `make tile`, `make top` | The flow of one level through placement, with the tile's abstract views |
| `make early` | Early sign-off (constraints and taps) of both placed levels |
| `make bench` | Sign-off's lock, design and bench checks |
| `make model` | The Murphi models of the matching protocol (about 4 minutes; not part of CI) |
| `make checks` | Four-state reset simulation, chain shift and netlist MBIST simulations, Vt mix, flat timing, clock skew, and the power loads, idle power and IR drop (two hours or less; flat timing took 75 min and the power loads 48 min beside the sign-off runs; not part of CI) |
| `make chains` | The scan chain definitions of both levels in STIL, from their final databases |
| `make axil_capture_sim` | The AXI4-Lite engine's capture through three pulses on the final netlists |
| `make views-only`, `make view_check` | The hand-off views from the present build, and the tile's views against flat timing |
| `make power_breakdown` | The power loads by clock tree level and cell kind |

`build/` holds every result, and each flow stage is rerun only when the content of its inputs changes. `signoff/pending` lists what is not yet met. The back-end stages (`make -f flow/flow.mk LEVEL=tmu_tile gds`) run the clock tree, routing, fill, an ECO round, the final views and the GDS; they are not part of CI. Detailed routing of the tile took 2 h 32 min on 10 threads (build of d2d96d5) and its ECO 28 min on 8 threads (a307795); the top's back end took about 1 h 20 min on 8 to 10 threads beside other runs (third trial at f8b26ea), 46 min of it the ECO; the post-route round's ECO then took 4,590 s and the round itself 2,133 s beside other runs (77721ee). A full sign-off run takes about 30 minutes for the tile and 52 to 79 minutes for the top with `-j 6` to `-j 10` beside other runs, most of it DRC.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Reference model of the bench and the SRAM behavioural model |
| `tb/`, `tests/cases/` | Testbench and the faulty SRAM model of the fault bench |
| `protocol/` | Murphi models and their findings |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, and the level settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, verification plan, design review |
| `runs/` | Run records and pictures |
