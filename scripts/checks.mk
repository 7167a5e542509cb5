# Checks that sign-off does not make

.PHONY: reset_xsim scan_shift_sim mbist_netlist_sim

# Four-state reset simulation of the RTL
reset_xsim:
	bash scripts/reset_xsim.sh

# Scan shift through every chain of the top and tile netlists
scan_shift_sim:
	bash scripts/scan_shift_sim.sh

# March C- through the TAP on the top netlist, fault-free and with a stuck cell
mbist_netlist_sim:
	bash scripts/mbist_netlist_sim.sh
