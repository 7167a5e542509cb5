# Global routing

source $::env(FLOW)/backend.tcl
load_stage 6_1_cts

# Reserve part of each layer for the detailed router
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report congestion, with the constraints read first so that clock nets keep to their layers
read_constraints
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage groute_initial

# Repair against routed wire estimates and reroute what moved, twice
# The second round repairs the slews that the new routes show, because the nets rerouted around the first
# round's repairs are longer, and the timing that those repairs and routes moved.
foreach round {repair slew} {
  global_route -start_incremental
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
  repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
    -repair_tns 100 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
  estimate_parasitics -global_routing
}

report_stage groute
write_db $::env(BUILD)/6_2_groute.odb
