# Top level timing ECO

set build $::env(BUILD)
set reports $build/reports
file delete $build/6_5_eco.written
source $::env(FLOW)/top_repair.tcl
set constraints constraints/$::env(DESIGN)
set ::env(REPAIR_SETUP_MARGIN_PS) $::env(ECO_SETUP_MARGIN_PS)
set ::env(REPAIR_HOLD_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS)

# Clock round: balance the gate groups and the trunks on the routed wires, route the chains, and extract
# At CTS the top's tree is balanced on estimated wires; routed, its registers came out 46 ps after the
# tiles' at FF, and the gates farthest from one column's tap 50 ps after the others (runs, "Top clock
# balance on routed wires"). The repair below then times the balanced tree on its own extraction.
set ::env(REPAIR_SPEF) ""
repair_session prepare SS $constraints/func.sdc 6_4_fill 6_5_eco_clock placement
set parasitics $build/6_5_eco_clock_parasitics.txt
repair_session measure FF $constraints/func.sdc 6_5_eco_clock {} $parasitics
repair_session clock SS $constraints/func.sdc 6_5_eco_clock 6_5_eco_clock $parasitics
set file [open $build/6_5_eco_clock_cells.txt]
set clock_cells [string trim [read $file]]
close $file
set source 6_4_fill
if {$clock_cells > 0} {
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW)/top_eco_clock.tcl \
      >& $build/logs/eco_clock.log} message]} {
    error "the clock round's routing failed: $message, see $build/logs/eco_clock.log"
  }
  set ::env(REPAIR_SPEF) $build/6_5_eco_clocked.spef
  set source 6_5_eco_clocked
}
puts "ECO clock round: $clock_cells delay cells, repair from $source"

# Choose the parasitics, note the routed nets and cells, and take the fill out
repair_session prepare SS $constraints/func.sdc $source 6_5_eco_repair placement
set parasitics $build/6_5_eco_repair_parasitics.txt

# Balance the divided clock's registers against the core registers on the routed wires
# On the routed wires the AXI4-Lite reset synchronizer was clocked 83 ps ahead of its input's reference
# register at SS, and that input missed setup by 50 ps after its hold repair.
repair_session balance SS $constraints/func.sdc 6_5_eco_repair 6_5_eco_repair $parasitics

# Repair slew and capacitance at SS, size up the drivers still over the slew limit on the extracted
# wires, then repair hold mode by mode at FF and at SS, then setup at SS
# Each mode is repaired from its own constraints, so that shift, whose clocking differs, is repaired too.
repair_session design SS $constraints/func.sdc 6_5_eco_repair 6_5_eco_repair $parasitics
repair_session slew SS $constraints/func.sdc 6_5_eco_repair 6_5_eco_repair $parasitics
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  foreach corner {FF SS} {
    foreach mode $::env(ECO_MODES) {
      repair_session hold $corner $constraints/$mode.sdc 6_5_eco_repair 6_5_eco_repair $parasitics
    }
  }
  foreach mode $::env(ECO_SETUP_MODES) {
    repair_session setup SS $constraints/$mode.sdc 6_5_eco_repair 6_5_eco_repair $parasitics
  }
}

# Time every mode at both corners after the last repair, so that a fix in one mode is seen to break no other
set file [open $reports/eco_modes.txt w]
foreach corner {SS FF} {
  foreach mode $::env(ECO_MODES) {
    puts $file [repair_session report $corner $constraints/$mode.sdc 6_5_eco_repair {} $parasitics \
      $reports/eco_${mode}_$corner.rpt]
  }
}
close $file

# Legalize, route what changed and fill, with both corners loaded for the cells' views
source $::env(FLOW)/backend.tcl
load_stage 6_5_eco_repair
set block [ord::get_db_block]
source $::env(FLOW)/eco_procs.tcl
source $build/6_5_eco_repair_before.tcl
finish_eco_kept $before $masters $placed 6_5_eco 1
