# Final views

source $::env(FLOW)/backend.tcl
load_stage 6_5_eco
set final $::env(BUILD)/6_final

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog $final.v

# Time the routed level on extracted wires
extract_routed
read_constraints
report_stage final
