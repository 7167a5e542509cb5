# Zeya-TMU

Zeya-TMU is the posted-receive tag-matching unit of one port of a four-port HPC NIC, built in ASAP7 at 850 MHz. Firmware posts receives on a 192-bit stream, the receive path presents the match key of every arriving message on a 96-bit header stream, and the unit answers each header with a 176-bit completion that carries the descriptor of the oldest matching receive, or a no-match flag. Eight hardened match tiles of 48 CAM entries each hold the receives, and the top level holds the steering unit, the reduction tree, four 256x64 descriptor SRAMs, the AXI4-Lite register file, a JTAG TAP with scan and March C- MBIST. The unit sustains one header every 11 cycles (77 million matches per second).

![Routed top level](runs/tmu_top_routed.png)

*Routed top level of the second one-corner trial (layout of 1791015, drawn by `flow/routed_picture.py`): the eight tiles, the SRAM pairs between tile columns 2 and 3 and at the east end, the top's cells by unit, and the clock trunks.*

## Targets and results

The design is **not signed off**. Both levels were built to GDS and signed off in this state (runs "Tile rebuild for routing time, slew, hold and idle power" and "Top rebuild on the rebuilt tile, second one-corner trial"):

- The tile is the rebuild of d2d96d5 without its ECO (18f7c14), signed off at 3322ba3: **SIGNOFF OPEN**, every check passing but slack, which misses hold by 9.8 ps at SS on one scan-input path.
- The top is the second one-corner trial (flow of 1791015 on that tile's views): **SIGNOFF OPEN**, every check passing but slack (setup -19.3 ps at SS on `s_axil_aresetn`), electrical (6 slews) and levels (the tile is open), each listed in `signoff/pending`. That is the second sign-off run on that layout, with the pending rows of 4b6dfdf (`build/signoff/tmu_top.open`, 79 min); the first run on the same layout, at 3322ba3, said SIGNOFF FAIL only because six rows of the list named misses of the first trial that this layout no longer has.

The table gives the figures of those runs unless a row names another. Every miss stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Header interval with full tiles | at most 11 cycles | 11.00 | bench `+test=workload`, sign-off `bench` |
| Tile, routed, sign-off timing | no negative slack, every mode | setup +0.0059 ns; hold -9.8 ps at SS, -6.2 ps at FF on `scan_in[2]` into an entry flop's scan input (1 to 3 endpoints in func, shift and capture) | runs/tile_rebuild.rst |
| Top, routed, sign-off timing | no negative slack, every mode | setup -0.0193 ns at SS (3 endpoints, all `s_axil_aresetn` into the AXI4-Lite reset synchronizer), hold +0.0008 ns, met in every mode and corner (first trial: -0.062 and -0.004 ns) | runs/top_second_trial.rst |
| Top, the flow's own timing after the ECO, one corner a session | no negative slack | SS: setup -10.2 ps and hold -8.4 ps on `s_axil_aresetn`, shift hold -6.0 ps; FF: shift hold -1.1 ps, the rest met | runs/top_second_trial.rst |
| Top global route | no overflow | 0 | runs/top_second_trial.rst |
| Tile DRC, LVS, routing | clean | clean | runs/tile_rebuild.rst |
| Top DRC, routing, LVS, grid and IR in sign-off | clean | clean, with 0 router markers (the first trial's 83 open nets and 12 unconnected supply pins are gone) | runs/top_second_trial.rst |
| Tile size | 23,000 cells planned, 46,000 ceiling | 23,148 at synthesis, 29,494 routed | runs/tile_size.rst, runs/tile_rebuild.rst |
| Top's own size | 16,000 cells planned, 32,000 ceiling | 15,283 at synthesis, 21,506 routed | runs/top_second_trial.rst |
| Outline | tile 8,530 um2, top 99,000 um2 | 8,521.7 and 98,992.4 um2 | sign-off `size` |
| SLVT share | at most 32% of cells | 0% | `make vt_mix` |
| Line and branch coverage | 90% each | 100% and 100% with the fault bench (99.0% and 96.5% by the main bench alone) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20; tile 28 of 30 and 20 of 20 | sign-off `mutants` |
| Core-clock skew | 100 ps | **149.7 ps at SS, 101.3 ps at FF**, set by the four SRAMs' clock pins, 42 to 56 ps ahead of the earliest top register at SS; over the registers alone 93.9 ps at SS and 75.0 ps at FF | `make clock_skew`, runs/top_second_trial.rst |
| Port skew | 58.8 ps | passes | sign-off `clocks` |
| Slew | 0.32 ns | top: 6 pins up to 0.362 ns at SS, each the first buffer behind a south-edge input port; tile: none | sign-off `electrical` |
| Flat timing of the unit | no negative slack | hold met in every mode at both corners (+14.8 ps at SS, +0.8 ps at FF; first trial -47.0 and -35.8 ps); setup at SS -49.1 ps on 41 endpoints in func, capture and mbist: `s_axil_aresetn`, `post_valid` and `cpl_ready` (flat timing counts port budgets from the unit's mean) and tile 3's results into the reduction tree (up to -11.5 ps), which sign-off passes through the tile's view | `make flat_timing` |
| Power, workload / capture / idle | idle at most 15% of the workload | 8.81 / 257.0 / 1.14 mW of standard cells at TT: idle is 12.9% (19.9% on the first trial, whose tiles clocked delay chains of BUFx12f) | `make power_loads idle_power` |
| Static IR drop | 3% at 1.25 times the higher load | 2.62% at tile 7 (VSS), of which the top's grid 1.83% against its 2.25% share and a tile alone 0.81% against its 0.75% share | `make ir_drop` |
| Scan | 72 chains, longest within 3% of the mean | 72 chains; shift through every chain passes against the STIL chain definitions | `make scan_shift_sim` |
| MBIST on the final netlist | passes | passes through the TAP, and reports a stuck cell at the right macro and address | `make mbist_netlist_sim` |
| AXI4-Lite capture | launch at the first, capture at the third of three pulses | passes; fails as it must with the divider loaded wrongly | `make axil_capture_sim` |
| Four-state reset | no unknown control output after reset | passes | `make reset_xsim` |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN (slack); top OPEN (slack, electrical, levels) | build/signoff/tmu_tile, build/signoff/tmu_top.open |

## Status

RTL freeze is declared at commit 75e9d21. From there on, an RTL change needs a reason from a report, a review or a failing test; none was made since.

Closed since the first one-corner trial: the top's open nets and unconnected supply pins, the top's hold in every mode and corner, sign-off's IR run at the top, the tile's scan-enable slew, the drivers of the top's output and gate-enable nets over the slew limit, and the supply pins of the top's abstract (the M9 mesh).

Open, each in `signoff/pending` with its figure:

- The AXI4-Lite reset input misses setup by 19.3 ps at SS (62 ps on the first trial). Its synchronizer's clock shares no path with the budget's reference register, so the derate acts on both whole latencies. In the flow's timing the same input misses setup by 10.2 ps and hold by 8.4 ps at SS, so no buffer on either path closes it; it needs the divided branch to track the register trunk or less insertion on both.
- Six slews at SS up to 0.362 ns on the first buffer behind a south-edge input port. These ports stand over the south row of tiles, which has no rows, so each feeds about 100 um of M7 from the interface's BUFx4; no cell of the unit drives those nets.
- The tile's hold on `scan_in[2]` into an entry flop's scan input (-9.8 ps at SS). The ECO that repairs it with 4 buffers left 280 router markers on untouched clock nets in two attempts, so it is off until that is understood; the top's level check is open on it.
- Core-clock skew: the ECO's clock round measures registers as sign-off does, without the macros, and delayed the registers' leaf buffers but not the SRAMs'. The round should take the SRAM clock pins into its groups.
- Flat timing misses setup at SS by up to 49.1 ps on 41 endpoints: three input ports, whose budgets flat timing counts from the unit's mean rather than the top's, and tile 3's results into the reduction tree (up to 11.5 ps), which sign-off passes through the tile's view. Its hold is met everywhere.
- A tile's own grid reads 0.81% against its 0.75% share of the IR limit, inside a unit total that passes (2.62%).
- The tile's Liberty view reads early clock-to-output later than flat timing (`make view_check`); the tile's flow keeps 20 ps of hold at its result outputs for that.
- The top's ECO repairs hold before setup in one pass, and the setup repair left two shift hold misses in its own timing (-6.0 ps at SS, -1.1 ps at FF) that sign-off did not find; `ECO_PASSES = 2` would repair them again.
- The next runs: the clock round with the SRAMs, a second ECO pass, a full `make signoff` from a clean checkout, then the release.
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

`build/` holds every result, and each flow stage is rerun only when the content of its inputs changes. `signoff/pending` lists what is not yet met. The back-end stages (`make -f flow/flow.mk LEVEL=tmu_tile gds`) run the clock tree, routing, fill, an ECO round, the final views and the GDS; they are not part of CI. Detailed routing of the tile took 2 h 32 min on 10 threads (build of d2d96d5), and the top's whole back end about 1 h 40 min on 6 threads beside other runs (second trial at 1791015). A full sign-off run of the top takes 52 to 79 minutes with `-j 8` to `-j 10` beside other runs, most of it DRC.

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
