# Placement reports

source $::env(FLOW)/platform.tcl
read_db $::env(BUILD)/5_4_place.odb
apply_platform_settings
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
set summary [open $reports/summary.txt w]
proc note {line} {
  global summary
  puts $line
  puts $summary $line
}

# Count cells by class and threshold voltage
array set classes {flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0 taps 0}
array set flavors {R 0 L 0 SL 0}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob $name {
    TAPCELL* {set class taps}
    SDFH* - DFF* {set class flops}
    ICG* {set class clock_gates}
    BUF* - HB* {set class buffers}
    INV* {set class inverters}
    TIE* {set class ties}
    default {set class logic}
  }
  incr classes($class)
  if {$class eq "taps"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    incr flavors($flavor)
  }
}
set cells [expr {[llength [$block getInsts]] - $classes(taps)}]
note "Cells: $cells placed, taps $classes(taps) aside"
foreach class {flops clock_gates logic buffers inverters ties} {
  note [format "  %-12s %6d" $class $classes($class)]
}
note [format "Threshold voltage: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * $flavors(R) / $cells}] [expr {100.0 * $flavors(L) / $cells}] \
  [expr {100.0 * $flavors(SL) / $cells}]]

# Measure the core and its utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
note [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_width $core_height $core_area]
note [format "Cell area %.1f um2, taps %.1f um2, utilization %.1f%% (cells and taps over core)" \
  $cell_area $tap_area [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]

# Summarize setup at the slow corner and hold at the fast one
set setup_wns [expr {1e9 * [sta::worst_slack_scene SS max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd SS max]}]
set hold_wns [expr {1e9 * [sta::worst_slack_scene FF min]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd FF min]}]
note [format "Setup at SS: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
  $setup_wns $setup_tns [sta::endpoint_violation_count max]]
note [format "Hold at FF: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
  $hold_wns $hold_tns [sta::endpoint_violation_count min]]
close $summary

# Write the worst paths and the electrical checks
report_checks -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
