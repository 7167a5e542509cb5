# Parasitics of a routed stage, for the repair round that times it

# Extract in a session of its own, because extraction drops the router's patch wires from the database
source $::env(FLOW)/backend.tcl
load_stage $::env(EXTRACT_STAGE)
extract_routed
write_spef $::env(BUILD)/$::env(EXTRACT_STAGE).spef
