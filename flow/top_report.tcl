# Top level placement reports

source $::env(FLOW)/platform.tcl
read_db $::env(BUILD)/5_4_place.odb
apply_platform_settings
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
set summary [open $reports/top_summary.txt w]
proc note {line} {
  global summary
  puts $line
  puts $summary $line
}

# Count the top's own cells, taps and macros apart
array set classes {flops 0 sync_and_tap_flops 0 lockup_latches 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0 taps 0}
set cell_area 0.0
set tap_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob $name {
    TAPCELL* {set class taps}
    SDFH* {set class flops}
    DFF* {set class sync_and_tap_flops}
    DLL* {set class lockup_latches}
    ICG* {set class clock_gates}
    BUF* - HB* {set class buffers}
    INV* {set class inverters}
    TIE* {set class ties}
    default {set class logic}
  }
  incr classes($class)
  if {$class eq "taps"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cells [expr {[llength [$block getInsts]] - [llength $macros] - $classes(taps)}]
note "Top cells: $cells placed, taps $classes(taps) and [llength $macros] macros aside"
foreach class {flops sync_and_tap_flops lockup_latches clock_gates logic buffers inverters ties} {
  note [format "  %-18s %6d" $class $classes($class)]
}

# Measure the die, the spine and the rows that it holds
set die [$block getDieArea]
set row_area 0.0
set spine_low {}
set spine_high {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  lappend spine_low [$box yMin]
  lappend spine_high [$box yMax]
}
set tile_low {}
set tile_high {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "tmu_tile"} {
    set box [$inst getBBox]
    if {[$box yMax] <= [tcl::mathfunc::min {*}$spine_low]} {
      lappend tile_high [$box yMax]
    } else {
      lappend tile_low [$box yMin]
    }
  }
}
set spine_bottom [expr {[tcl::mathfunc::max {*}$tile_high] / double($dbu)}]
set spine_top [expr {[tcl::mathfunc::min {*}$tile_low] / double($dbu)}]
note [format "Die %.3f x %.3f um; spine %.3f x %.3f um from y %.3f to %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {$spine_top - $spine_bottom}] $spine_bottom $spine_top]
note [format "Spine rows %.1f um2 (rows clear of the tile pin edges and SRAM keep-outs)" $row_area]
note [format "Spine utilization %.1f%%: cells %.1f um2 and taps %.1f um2 over the rows" \
  [expr {100.0 * ($cell_area + $tap_area) / $row_area}] $cell_area $tap_area]

# List the macros
foreach inst $macros {
  set box [$inst getBBox]
  note [format "  %-42s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Summarize setup at the slow corner and hold at the fast one
note [format "Setup at SS: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd SS max]}] \
  [sta::endpoint_violation_count max]]
note [format "Hold at FF: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [expr {1e12 * [sta::worst_slack_scene FF min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd FF min]}] \
  [sta::endpoint_violation_count min]]

# Report the worst path of each clock pair and of the ports
close [open $reports/timing_groups.rpt w]
note "Worst slack by group (setup at SS, hold at FF), ps:"
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
set pairs {}
foreach launch $clocks {
  foreach capture $clocks {
    lappend pairs "$launch to $capture" [list -from [get_clocks $launch] -to [get_clocks $capture]]
  }
}
lappend pairs "inputs to registers" [list -from [all_inputs] -to [all_registers -data_pins]]
lappend pairs "registers to outputs" [list -from [all_registers -clock_pins] -to [all_outputs]]
lappend pairs "inputs to outputs" [list -from [all_inputs] -to [all_outputs]]
foreach {label selection} $pairs {
  set line [format "  %-24s" $label]
  set found 0
  foreach {delay corner} {max SS min FF} {
    set ends [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $ends]} {
      set found 1
      set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
      append line [format "  %s %8.1f" [expr {$delay eq "max" ? "setup" : "hold"}] [expr {1e12 * $worst}]]
      set groups [open $reports/timing_groups.rpt a]
      puts $groups "==== $label, [expr {$delay eq "max" ? "setup at SS" : "hold at FF"}]"
      close $groups
      report_checks {*}$selection -path_delay $delay -corner $corner -fields {slew cap fanout} \
        -digits 1 >> $reports/timing_groups.rpt
    }
  }
  if {$found} {
    note $line
  }
}
close $summary

# Write the worst setup endpoints
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/setup_endpoints.rpt

# Write a DEF for the layout picture
write_def $::env(BUILD)/5_4_place.def
