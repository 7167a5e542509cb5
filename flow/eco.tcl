# Timing ECO on the routed database

source $::env(FLOW)/backend.tcl
load_stage 6_4_fill
set block [ord::get_db_block]

source $::env(FLOW)/eco_procs.tcl
file delete $::env(BUILD)/6_5_eco.written

# Pass the routed database on unchanged where the level turns the repair off
# It is written before any extraction, because extract_parasitics drops the router's patch wires.
if {$::env(ECO_REPAIR) == 0} {
  puts "ECO: repair is off for this level, the routed database is passed on unchanged"
  write_eco
  exit
}

# Extract the routed wires in a session of its own
# The ECO reads no file of a later stage: sign-off's parasitics, read here before, made the stage depend
# on the sign-off of its own result, so that a make after a sign-off ran the ECO again.
exec env EXTRACT_STAGE=6_4_fill openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $::env(FLOW)/extract_stage.tcl >& $::env(BUILD)/logs/extract_6_4_fill.log
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BUILD)/6_4_fill.spef
}
read_constraints
report_stage eco_initial

# Note the nets and cells before the repair
set before [net_pins]
lassign [cell_state] masters placed

# Repair slew and capacitance, then setup and hold, against the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN_PS) -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -repair_tns 100 -verbose
report_stage eco

finish_eco $before $masters $placed
