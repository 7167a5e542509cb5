# Top level ECO, clock round: route the delay chains of the clock balance, and extract the result

source $::env(FLOW)/backend.tcl
load_stage 6_5_eco_clock
set block [ord::get_db_block]
source $::env(FLOW)/eco_procs.tcl
source $::env(BUILD)/6_5_eco_clock_before.tcl
set ::eco_log $::env(BUILD)/logs/eco_clock.log

source $::env(FLOW)/top_repair.tcl
finish_eco_kept $before $masters $placed 6_5_eco_clocked 0

# Extract after the database is written, because extraction drops the router's patch wires
extract_routed
write_spef $::env(BUILD)/6_5_eco_clocked.spef
