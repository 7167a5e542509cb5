# Zeya-TMU

Zeya-TMU is the posted-receive tag-matching unit of one port of a four-port HPC NIC, built in ASAP7 at 850 MHz. Firmware posts receives on a 192-bit stream, the receive path presents the match key of every arriving message on a 96-bit header stream, and the unit answers each header with a 176-bit completion that carries the descriptor of the oldest matching receive, or a no-match flag. Eight hardened match tiles of 48 CAM entries each hold the receives, and the top level holds the steering unit, the reduction tree, four 256x64 descriptor SRAMs, the AXI4-Lite register file, a JTAG TAP with scan and March C- MBIST. The unit sustains one header every 11 cycles (77 million matches per second).

![Placed top level](runs/tmu_top_place.png)

*Placed top level (run "Top placement", second run): eight tiles (blue) around the spine, the SRAM pairs (orange) at its east end, the M9 mesh and the bumps.*

## Targets and results

Placement figures come from commit e003517, the tile's routed figures and sign-off from commit 352ea72, each from the run named in `runs/`. The design is **not signed off**. The tile is routed to GDS and its full sign-off run passes 22 checks (DRC, LVS, routing, equivalence, crossings, IR among them) and fails five, listed in `signoff/pending`. The top is placed but its clock tree is not built.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Header interval with full tiles | at most 11 cycles | 11.00 | bench `+test=workload` |
| Core clock, setup at SS, tile | 1.176 ns | WNS +0.001 ns at placement, ideal clocks | runs/tile_place.rst |
| Core clock, setup at SS, top | 1.176 ns | WNS +0.001 ns at placement, ideal clocks | runs/top_place.rst |
| Hold at FF | 0 | +0.002 ns tile, +0.007 ns top, at placement | same |
| Tile, routed, sign-off timing | no negative slack | setup -0.084 ns (root clock gate enable), hold -0.006 ns (19 scan paths) | runs/tile_backend.rst |
| Tile DRC, LVS, routing | clean | clean | runs/tile_backend.rst |
| Tile IR drop | 0.6% of the 2.4% budget | 0.17% on the workload (not yet at the capture load) | runs/tile_backend.rst |
| Tile size | 23,000 cells planned, 46,000 ceiling | 23,148 at synthesis (48 entries) | runs/tile_size.rst |
| Top's own size | 16,000 cells planned, 32,000 ceiling | 15,105 at synthesis | runs/tile_size.rst |
| Tile utilization | 58% | 59.1% placed | runs/tile_place.rst |
| Channels between tiles | at most 12 um | 10.05 um | runs/top_place.rst |
| SLVT share | at most 32% of cells | 0% (tile and top, placed) | same |
| Line and branch coverage | 90% each | 100% and 100% with the fault bench (99.0% and 96.4% by the main bench alone) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Flat timing of the unit | no negative slack in any mode | placed netlists, ideal clocks: setup +79 ps at SS, hold -4.5 ps at FF on the two reset inputs | `make flat_timing` |
| Core-clock skew | 100 ps | tile alone 75 ps (sign-off); unit not met, the first trial top tree spread arrivals from about 300 to 750 ps at SS | runs/tile_backend.rst, runs/top_cts_trial.rst |
| Static IR drop | 3% at 1.25 times the higher load | not measured | |
| Idle power | 15% of full load | not measured | |
| Scan | 72 chains, longest within 3% of the mean | 72 chains of 895 or 896 flops through the tiles, longest 0.07% over the mean, 87 lockup latches; shift simulated through all 72 on the placed netlist | `make checks`, placed netlist |
| MBIST on the final netlist | passes | passes through the TAP on the placed netlist, and reports a stuck cell at the right macro and address | `make checks`, placed netlist |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage, mutants pass; early sign-off passes on both placed levels | |

## Status

Closed: the specification, interface and review table (`doc/`), the protocol model check (`make model`), the RTL at full size, the self-checking bench with coverage and mutants, the constraints of every mode, and the flow of both levels through placement at 850 MHz.

Also closed: the four-state reset simulation, and the chain shift and MBIST simulations on the placed netlists (`make checks`), the joining of the top's chain segments to the tiles' chains with lockup latches, and the floorplan and chain checks of both placed levels.

Open: the tile's sign-off misses in `signoff/pending` (the root gate's enable path, hold on scan paths while the ECO's incremental route is broken, the scan-enable slew, one port register 0.06 ps outside the skew window, the tile's own mutant draw); the clock tree of the top, which needs the designed trunk of the plan instead of the stock builder (runs/top_cts_trial.rst); routing, GDS and the full sign-off of the top; the chain shift and MBIST simulations on the final netlists; the project's own checks of skew, flat timing, IR, idle power and Vt mix on the final layout. Three mutants survive, for the reasons given in `doc/verification.rst`.

## Using the repository

The project needs the tools of this machine: `signoff` (the sign-off command, in `/opt/signoff`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and `rumur` from Debian for the protocol models. `make install` installs the Debian packages and checks the rest.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow of both levels through placement, the floorplan check, and early sign-off of both levels |
| `make tile`, `make top` | The flow of one level through placement, with the tile's abstract views |
| `make early` | Early sign-off (constraints and taps) of both placed levels |
| `make bench` | Sign-off's lock, design and bench checks |
| `make model` | The Murphi models of the matching protocol (about 4 minutes; not part of CI) |
| `make checks` | Four-state reset simulation, chain shift and netlist MBIST simulations, Vt mix, flat timing and clock skew (about 10 minutes; not part of CI) |

`build/` holds every result, and each flow stage is rerun only when the content of its inputs changes. `signoff/pending` lists what is not yet met. The back-end stages (`make -f flow/flow.mk LEVEL=tmu_tile gds`) run the clock tree, routing, fill, an ECO round, the final views and the GDS; they are not part of `make tile` or CI yet.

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
