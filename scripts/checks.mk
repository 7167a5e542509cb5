# Checks that sign-off does not make

.PHONY: reset_xsim scan_shift_sim mbist_netlist_sim

# Four-state reset simulation of the RTL
reset_xsim:
	bash scripts/reset_xsim.sh

# Scan chain definitions of both levels in STIL, from their final databases
.PHONY: chains scan_shift_sim_bad_chain
chains:
	openroad -python -no_splash -threads 2 scripts/write_chains.py --database build/tmu_tile/6_final.odb \
	  --chains 9 --out build/views/tmu_tile
	openroad -python -no_splash -threads 2 scripts/write_chains.py --database build/tmu_top/6_final.odb \
	  --tile-database build/tmu_tile/6_final.odb --chains 72 --out build/views/tmu_top

# Scan shift through every chain of the top and tile netlists, held to the chain definitions
scan_shift_sim: chains
	bash scripts/scan_shift_sim.sh

# Scan shift on definitions with two cells of a chain swapped, which must fail
scan_shift_sim_bad_chain: chains
	bash scripts/scan_shift_sim_bad_chain.sh

# March C- through the TAP on the top netlist, fault-free and with a stuck cell
mbist_netlist_sim:
	bash scripts/mbist_netlist_sim.sh

# Launch at the first and capture at the third of three capture pulses in the AXI4-Lite slave, on the final netlists
.PHONY: axil_capture_sim
axil_capture_sim:
	bash scripts/axil_capture_sim.sh

# Share of SLVT cells over the unit, each tile counted eight times
VT_TILE_NETLIST ?= $(firstword $(wildcard build/tmu_tile/6_final.v) build/checks/mbist_netlist/tmu_tile_5_4_place.v)
VT_TOP_NETLIST ?= $(firstword $(wildcard build/tmu_top/6_final.v) build/checks/mbist_netlist/tmu_top_5_4_place.v)
.PHONY: vt_mix
vt_mix:
	python3 scripts/check_vt.py $(VT_TILE_NETLIST) 8 $(VT_TOP_NETLIST) 1

# Flat timing of the unit with the tiles as hierarchy, every mode at SS and FF
.PHONY: flat_timing clock_skew
flat_timing:
	sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

# Core-clock skew over every register of the unit, flat, from the built trees
clock_skew:
	FLAT_CHECK=skew sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

# Standard-cell power of the flat unit at TT under the workload, capture and idle loads
.PHONY: power_loads idle_power ir_drop
power_loads:
	bash scripts/power_loads.sh loads

# Idle power against the workload's, after the loads, because two checks measuring them side by side
# build the same bench folder at once
POWER_IDLE_LIMIT_PCT ?= 15
idle_power: power_loads
	POWER_IDLE_LIMIT_PCT=$(POWER_IDLE_LIMIT_PCT) bash scripts/power_loads.sh idle

# Static IR drop of the tile and the top added, at 1.25 times the higher of the workload and capture loads,
# after the loads as well
IR_DROP_LIMIT_PCT ?= 3
ir_drop: power_loads
	IR_DROP_LIMIT_PCT=$(IR_DROP_LIMIT_PCT) bash scripts/power_loads.sh ir

# Each load's power by clock tree level and cell kind, on the placed and the final databases
.PHONY: power_breakdown
power_breakdown:
	bash scripts/power_breakdown.sh

# Tile's timing views against flat timing of its netlist and parasitics at its ports, at SS and FF
.PHONY: view_check
view_check:
	sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl

# Top's timing views against flat timing of the unit, the tiles linked from their netlist, at SS, TT and FF
.PHONY: top_view_check
top_view_check:
	VIEW_CHECK_LEVEL=tmu_top sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl
