# Zeya-TMU

Zeya-TMU is the posted-receive tag-matching unit of one port of a four-port HPC NIC, built in ASAP7 at 850 MHz. Firmware posts receives on a 192-bit stream, the receive path presents the match key of every arriving message on a 96-bit header stream, and the unit answers each header with a 176-bit completion that carries the descriptor of the oldest matching receive, or a no-match flag. Eight hardened match tiles of 48 CAM entries each hold the receives, and the top level holds the steering unit, the reduction tree, four 256x64 descriptor SRAMs, the AXI4-Lite register file, a JTAG TAP with scan and March C- MBIST. The unit sustains one header every 11 cycles (77 million matches per second).

![Routed top level](runs/tmu_top_routed.png)

*Routed top level of the first one-corner trial (layout of c620eb7, drawn by `flow/routed_picture.py`): the eight tiles, the SRAM pairs between tile columns 2 and 3 and at the east end, the top's cells by unit, and the clock trunks.*

## Targets and results

The design is **not signed off**. The last complete layout of the top is its first one-corner trial (layout from the flow of c620eb7 on the tile of aee6319, signed off with the constraints of ca2cd4e, run "Top rebuild on one-corner repair, first trial"), and the table gives its figures unless a row says otherwise. The tile was rebuilt (flow of bb46394, run "Tile rebuild for routing time, slew, hold and idle power"): it routed in 2 h 24 min with no slew violator and passed every sign-off check that finished except slack, on hold at one scan-input path (-9.8 ps at SS). It was built again from synthesis with an ECO hold repair (flow of d2d96d5, ECO of f316cfe) up to the ECO's routing, which was stopped in its second attempt; that routing, the tile's sign-off and the top on its views are the next runs. A preview of the top on that tile's global-route views (flow of f316cfe, run "Top clock balance on routed wires") gives the newest top figures where the table names it. Every miss stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Header interval with full tiles | at most 11 cycles | 11.00 | bench `+test=workload` |
| Tile, routed, sign-off timing | no negative slack, every mode | rebuilt tile: hold -9.8 ps at SS, -6.2 ps at FF on `scan_in[2]` into an entry flop's scan input, setup met; its ECO now inserts 4 hold buffers and reads hold +0.004 ns at FF, setup +0.006 ns (the ECO's routing and the sign-off have not finished) | runs/tile_rebuild.rst |
| Top, routed, sign-off timing | no negative slack, every mode | setup -0.062 ns at SS (22 endpoints, all on `s_axil_aresetn` into the AXI4-Lite reset synchronizer), hold -0.004 ns at FF (5 endpoints, MBIST flag into steering scan inputs); was -0.104 and -0.063 ns | runs/top_one_corner_trial.rst |
| Top, the flow's own timing after the ECO, one corner a session | no negative slack | preview at f316cfe: setup -28.6 ps at SS on `s_axil_aresetn` only, hold -0.1 ps at SS on the same input, FF met (trial: setup -49.7 ps, hold -3.2 ps) | runs/top_clock_balance.rst |
| Top global route | no overflow | 0 (902 before) | runs/top_congestion.rst |
| Tile DRC, LVS, routing | clean | clean (aee6319) | runs/tile_backend.rst |
| Top DRC, routing and LVS | clean | DRC passes; **83 open nets** in routing and LVS (ECO repair buffers without guides, fixed in the flow since); 0 router markers | runs/top_one_corner_trial.rst |
| Top supply connections | every pin on its net | **12 pins of six balance buffers on no net** (fixed in the flow since) | runs/top_one_corner_trial.rst |
| Tile size | 23,000 cells planned, 46,000 ceiling | 23,148 at synthesis, 30,010 routed | runs/tile_size.rst, runs/tile_backend.rst |
| Top's own size | 16,000 cells planned, 32,000 ceiling | 21,606 routed | runs/top_one_corner_trial.rst |
| Outline | tile 8,530 um2, top 99,000 um2 | 8,521.7 and 98,992.4 um2 | sign-off `size` |
| SLVT share | at most 32% of cells | 0% | `make vt_mix` |
| Line and branch coverage | 90% each | 100% and 100% with the fault bench (99.0% and 96.5% by the main bench alone) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20; tile 28 of 30 and 20 of 20 | sign-off `mutants` |
| Core-clock skew | 100 ps | 128.8 ps at SS, 112.6 ps at FF on the trial (163.5 and 127.9 before); the preview's ECO predicts 72.1 ps, with the tiles' clock pins within 15 ps at SS (42 ps before the trunk fix) | `make clock_skew`, runs/top_clock_balance.rst |
| Port skew | 58.8 ps | passes (76 ps before) | sign-off `clocks` |
| Slew | 0.32 ns | top: 37 pins up to 0.366 ns at SS on the trial, 12 up to 0.366 ns in the preview's ECO, on the free gates' enable net, which a second slew repair on the extracted wires did not change; tile: none on the rebuilt tile (0.375 ns on aee6319) | sign-off `electrical`, runs/tile_rebuild.rst |
| Flat timing of the unit | no negative slack | SS: setup -46.2 ps (27 endpoints, output ports such as s_axil_phase), hold -47.0 ps (41, input ports); FF: hold -35.8 ps (274), 69 of them tile results into the reduction tree (up to -9.9 ps) on the old tile. Flat timing counts port budgets from the unit's mean, and the top's registers arrive about 40 ps after the tiles' at FF | `make flat_timing` |
| Power, workload / capture / idle | idle at most 15% of the workload | 9.89 / 264.2 / 1.97 mW: idle is 19.9%, with the tiles of aee6319 (0.13 mW each, most of it their trees' delay chains) and 0.91 mW in the top | `make idle_power`, runs/power_breakdown.rst |
| Static IR drop | 3% at 1.25 times the higher load | 2.68% at tile 7 (VSS) | `make ir_drop` |
| Scan | 72 chains, longest within 3% of the mean | 72 chains of 895 or 896 flops; shift through every chain passes against the STIL chain definitions | `make scan_shift_sim` |
| MBIST on the final netlist | passes | passes through the TAP, and reports a stuck cell at the right macro and address | `make mbist_netlist_sim` |
| AXI4-Lite capture | launch at the first, capture at the third of three pulses | passes | `make axil_capture_sim` |
| Four-state reset | no unknown control output after reset | passes (aee6319) | `make reset_xsim` |
| Sign-off | SIGNOFF PASS at both levels | tile: OPEN on its scan-enable slew (aee6319); top: FAIL, 20 checks pass including DRC; routing, LVS and parasitics fail on the 83 open nets, grid and IR on the six unconnected buffers, and timing, slew and the stale tile level are open | build/signoff/ |

## Status

RTL freeze is declared at commit 75e9d21. From there on, an RTL change needs a reason from a report, a review or a failing test; none was made since.

Closed since aee6319: the flow's timing repairs and the ECO run one corner a session, from each mode's constraints; global routing ends without overflow and repairs slew; port skew passes; the IR check models each tile's load along its pins and passes; the chain definitions are written in STIL and hold the shift simulation; the AXI4-Lite capture runs on the final netlists; the hand-off views build with self-contained mode constraints; the power loads are broken down; the interface, integration notes and design review are brought to their runs.

Open, each in `signoff/pending` with its figure:

- The top's layout of the trial has 83 open nets and 12 supply pins on no net. Both are faults of the flow that the trial found, fixed since (the ECO routes globally again where a net has no guide and fails on an open net; balance buffers are tied before they are made dont_touch), and need the next top run.
- The AXI4-Lite reset input misses setup by 62 ps on the trial and by 28.6 ps in the preview. Its synchronizer's clock shares no path with the budget's reference register, so the derate acts on both whole latencies, and the divided clock's branch is wire-heavier than the register trunk, so it runs 49 ps ahead at SS and level at FF. Setup at SS and hold at FF together miss by 25 ps, so no buffer closes it; it needs the branch to track the trunk across corners or less insertion on both. Five scan inputs in the steering unit miss hold by 4 ps at FF on the trial.
- Slews on 37 top pins up to 0.366 ns at SS on the trial. The old tile's scan-enable slew (0.375 ns) is closed: the rebuilt tile's sign-off found no slew violator.
- The rebuilt tile's hold on `scan_in[2]` into an entry flop's scan input (-9.8 ps at SS, -6.2 ps at FF in sign-off), which the tile's ECO now repairs with 4 buffers; its sign-off has not run yet.
- Core-clock skew 128.8 ps at SS on the trial, from the top's registers, which arrive later and spread wider than the tiles'. The tree script now balances against the routed tile's own insertion and keeps the trunk buffers off the SRAMs, and the ECO balances the leaves on the extracted wires; the preview predicts 72.1 ps.
- Idle power 19.9% with the old tiles. The rebuilt tile swaps its tree's delay chains for BUFx2 cut back to length, which the breakdown puts at about 0.9 mW of the 1.97 mW.
- The tile's own grid reads 0.84% against its 0.75% share of the IR limit, inside a unit total that passes.
- The tile's Liberty view reads early clock-to-output up to 45 ps later than flat timing at SS (`make view_check` fails); the tile's flow keeps 20 ps of hold at its result outputs for that.
- The tile's sign-off on its ECO build, the top on its views (about two hours) and the top's sign-off, then the release.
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
| `make checks` | Four-state reset simulation, chain shift and netlist MBIST simulations, Vt mix, flat timing, clock skew, and the power loads, idle power and IR drop (about an hour; not part of CI) |
| `make chains` | The scan chain definitions of both levels in STIL, from their final databases |
| `make axil_capture_sim` | The AXI4-Lite engine's capture through three pulses on the final netlists |
| `make views-only`, `make view_check` | The hand-off views from the present build, and the tile's views against flat timing |
| `make power_breakdown` | The power loads by clock tree level and cell kind |

`build/` holds every result, and each flow stage is rerun only when the content of its inputs changes. `signoff/pending` lists what is not yet met. The back-end stages (`make -f flow/flow.mk LEVEL=tmu_tile gds`) run the clock tree, routing, fill, an ECO round, the final views and the GDS; they are not part of CI. Detailed routing of the tile took 2 h 32 min on 10 threads (build of d2d96d5), and the routing of its ECO over an hour, because each pass of the router walks the whole tile, and the top's whole back end about three hours on 4 threads beside other runs (preview at f316cfe).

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
