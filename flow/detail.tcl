# Detailed placement

source $::env(FLOW)/platform.tcl
read_db $::env(BUILD)/5_3_repair.odb
apply_platform_settings

# Legalize, flip cells to shorten wires, and check
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/5_4_place.odb
