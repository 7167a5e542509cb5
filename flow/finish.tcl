# Final views

source $::env(FLOW)/backend.tcl
load_stage $::env(ROUTED)
set final $::env(BUILD)/6_final

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog $final.v

# Time the routed level on extracted wires, read back from the written SPEF at each corner, because
# OpenSTA gives the extractor's own figures about 25% less clock insertion than the same wires read back
extract_routed
write_spef $final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final.spef
}
read_constraints
report_stage final
