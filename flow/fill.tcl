# Filler cells

source $::env(FLOW)/backend.tcl
load_stage 6_3_route

# Fill every gap in the rows and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(BUILD)/6_4_fill.odb
