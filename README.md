# Zeya-TMU

Zeya-TMU is the posted-receive tag-matching unit of one port of a four-port HPC NIC, built in ASAP7 at 850 MHz. Firmware posts receives on a 192-bit stream, the receive path presents the match key of every arriving message on a 96-bit header stream, and the unit answers each header with a 176-bit completion that carries the descriptor of the oldest matching receive, or a no-match flag. Eight hardened match tiles of 48 CAM entries each hold the receives, and the top level holds the steering unit, the reduction tree, four 256x64 descriptor SRAMs, the AXI4-Lite register file, a JTAG TAP with scan and March C- MBIST. The unit sustains one header every 11 cycles (77 million matches per second).

![Routed top level](runs/tmu_top_routed.png)

*Routed top level of the build of 60379f1 (drawn by `flow/routed_picture.py`): the eight tiles, the SRAM pairs between tile columns 2 and 3 and at the east end, the top's cells by unit, and the clock trunks.*

## Status

The top's figures below come from its layout at 60379f1 (run "Reclock of the AXI4-Lite reset synchronizer, and the last Release 1.1 defects"), made with `make top-layout THREADS=8` from synthesis on the tile of 841b550, whose layout and views the later commits keep byte-identical. The tile's come from its sign-off after the RTL change of 830bbf1. The tile gives **SIGNOFF PASS** (27 checks, record written). The top gives **SIGNOFF PASS** (29 checks, the lock among them, record written) with an empty `signoff/pending`. A first top run had failed only on the pending row of `s_axil_aresetn`, because nothing failed under it any more, and the row was removed. Flat timing, the clock skew check, the four-state reset simulation, the top's view check, the power loads, idle power and IR drop pass on this layout, and `make views-only` writes its hand-off views. The top's sign-off was run again at 37441a1, which adds the power-up bench to its mutants and changes no flow input.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | tile **PASS** (27 checks, record written); top **PASS** (29 checks, record written) | `signoff run` |
| Header interval with full tiles | at most 11 cycles | 11.00 | bench `+test=workload`, sign-off `bench` |
| Tile timing, every mode and corner | no negative slack | setup +0.0167 ns, hold +0.0031 ns | sign-off `slack` |
| Top timing, every mode and corner | no negative slack | setup +0.0018 ns, hold +0.0035 ns | sign-off `slack` |
| AXI4-Lite engine's register paths over one `clk` period | no negative slack | met, the gates' copies included | sign-off `slack` |
| Flat timing of the unit, on sign-off's constraints | no negative slack | passes in every mode at SS and FF (setup +1.8 ps at SS), on the first top sign-off's constraints and parasitics | `make flat_timing` |
| Slew | 0.32 ns | none over at either level | sign-off `electrical` |
| DRC, LVS, routing, grid, IR in sign-off | clean | clean at both levels, 0 router markers | sign-off |
| Core-clock skew | 100 ps | 77.6 ps at SS, 62.3 ps at FF over the unit's 64,502 registers (mean arrival 497.2 ps at SS) | `make clock_skew` |
| Port skew | 58.8 ps | passes | sign-off `clocks` |
| Tile size | 23,000 cells planned, 46,000 ceiling | 23,148 at synthesis | sign-off `size` |
| Top's own size | 16,000 cells planned, 32,000 ceiling | 15,384 at synthesis | sign-off `size` |
| Outline | tile 8,530 um2, top 99,000 um2 | 8,521.7 and 98,992.4 um2 | sign-off `goals` |
| SLVT share | at most 32% of cells | 0% | `make vt_mix` |
| Line and branch coverage | 90% each | 100% and 100% at both levels with the fault bench; the top's own bench alone 99.0% and 96.5% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 19 of 20 with the fault and power-up benches (18 of 20 by the design's own bench alone), tile 28 of 30 and 20 of 20 | sign-off `mutants` |
| Power, workload / capture / idle | idle at most 15% of the workload | 8.798 / 257.420 / 1.020 mW of standard cells at TT, idle 11.59% | `make power_loads idle_power` |
| Static IR drop | 3% at 1.25 times the higher load | 2.67% (18.705 mV at tile 7 VSS, capture load), a tile alone 0.80% against its 0.75% share | `make ir_drop` |
| Scan | 72 chains, longest within 3% of the mean | 72 chains of 895 to 896 flops with 86 lockup latches; shift through every chain passes against the STIL definitions | `make chains scan_shift_sim` |
| MBIST on the final netlist | passes | passes through the TAP, and reports a stuck cell where it was placed (`12'h4DB`) | `make mbist_netlist_sim` |
| AXI4-Lite capture | launch at the first, capture at the third of three pulses | passes | `make axil_capture_sim` |
| Four-state reset | no unknown control output after reset | passes, 3 cases | `make reset_xsim` |
| Tile's views against flat timing | within 5 ps | passes on the same tile layout as Release 1.1: worst 1.3 ps | `make view_check` |
| Top's views against flat timing | within 5 ps | passes, worst -4.4 ps (setup of `scan_en` at SS) | `make top_view_check` |

## Release 1.1

Release 1.1 is tagged `v1.1`. Its layouts, views and figures are those of the clean-checkout build with the trim stage (run "Trim of the AXI4-Lite reset input on the routed top, and flat timing on sign-off's constraints"), whose flow inputs are those of 2d0950f. The tagged commit adds the records and documents of that run, and changes no input of any flow stage.

- Signed off: `tmu_tile` and `tmu_top`. Sign-off and the `--release` run give SIGNOFF PASS at both levels: the tile with 28 checks, the top with 30 (`--release`, the record among them).
- `make views-only` wrote the hand-off views of both levels into `build/views/` from that build in 563 s.

Since the tag, five faults of Release 1.1 are mended (run "Release 1.1 defects mended in one layout run"). The input ports stay held between a flush and an MBIST run that waits behind it, the AXI4-Lite slave takes no request that a core reset can cut (the core reset now passes six more flops), and a core reset clears MBIST done but keeps the result (841b550, with f66d317). The paths between the AXI4-Lite engine's registers are timed over one `clk` period (2756a96). The top's views time the TAP ports and the scan outputs, and a slew stage after the trim swaps drivers over the slew limit to low Vt (a4a4832). The slave's response error is cleared in the AXI4-Lite reset and the engine's exception names every copy of its gates (830bbf1). The trim stage reclocks the AXI4-Lite reset synchronizer's first stage from its own delay chain (c0b42a4, 60379f1), and the top's views time their ports through the boundary wires (a77b3b6). The builds on these commits are not a release, and the figures of the latest are those of the table above.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layouts, views and figures are those of the release build at 3648931 (run "Release 1.0"). The tagged commit adds the records and documents of that run, and changes no input of any flow stage.

- Signed off: `tmu_tile`. Its sign-off and its `--release` run both give SIGNOFF PASS.
- Not signed off: `tmu_top`. Its sign-off gives SIGNOFF OPEN on slack and electrical, and its `--release` run gives SIGNOFF FAIL on the same two checks, with 28 checks passing, the record among them.
- `make views` builds the hand-off views of both levels into `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of every mode and the scan chains in STIL.

Since the tag, the top's global route no longer counts M7 over the tiles as blocked (a6d2b57), which closes the slews of Release 1.0. The unit's clock insertion is lower: the tile's root gate is fed by its port and drives its subtree's first level without the builder's buffers (caf0e9a, the tile's insertion 268.1 against 331.1 ps at SS), and the ECO's clock round takes the tiles' trunk offset off the register trunk's delay chain (403ba20). The post-route round adjusts the registers at port paths that still miss setup (6295440). Each timing view carries an early clock-to-output arc beside the late one, and setup and hold tables over the input's edge rate (bee72a4). A trim stage on the routed post-route round sizes the cells of input paths that still miss setup, each size judged at both corners in every mode on the round's own extraction (63d67e1). Flat timing reads the top's constraints as sign-off read them, so that each port budget counts from the same register (bd8ab81). The builds on these commits are not a release.

## Open items

- A tile's own grid reads 0.80% against its 0.75% share of the IR limit, inside a unit total that passes (2.67%).
- The kit has no layout for `fakeram_256x64`. The four SRAMs are black boxes in LVS and empty cells in the top's GDS, and the integrator merges the memory's layout into that cell (see the integration notes).

Four top mutants and two tile mutants survive, for the reasons given in `doc/verification.rst`.

RTL freeze was declared at commit 75e9d21. From then on, an RTL change needs a reason from a report, a review or a failing test. Since then the RTL changed in 841b550, for the failing tests named in its message, in f66d317, where a cast lets Icarus compile it without changing the synthesized netlist, and in 830bbf1, for the failing four-state reset simulation.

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
| `make checks` | Four-state reset simulation, chain shift and netlist MBIST simulations, Vt mix, flat timing, clock skew, and the power loads, idle power and IR drop (about 35 minutes side by side in the release build, flat timing the longest at 33 min and the power loads 23 min; not part of CI) |
| `make chains` | The scan chain definitions of both levels in STIL, from their final databases |
| `make axil_capture_sim` | The AXI4-Lite engine's capture through three pulses on the final netlists |
| `make views-only`, `make view_check`, `make top_view_check` | The hand-off views from the present build, and the tile's and the top's views against flat timing |
| `make power_breakdown` | The power loads by clock tree level and cell kind |

`build/` holds every result, and each flow stage is rerun only when the content of its inputs changes. `signoff/pending` lists what is not yet met. The back-end stages (`make -f flow/flow.mk LEVEL=tmu_tile gds`) run the clock tree, routing, fill, an ECO round, the final views and the GDS, and at the top a post-route round, the trim and the slew stage before the final views. They are not part of CI. In the build of 841b550 and a4a4832, the tile took 71 minutes to its views at 10 threads, 48 of them in detailed routing, and the top 117 minutes at 8 threads, 34 of them in the ECO, 21 in the post-route round and 30 in the trim. The top's sign-off takes about 26 minutes at `-j 10`, most of it DRC, and the tile's about 21 minutes at `-j 4`.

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
