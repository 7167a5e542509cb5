# Top level timing by mode

source $::env(FLOW)/platform.tcl
read_db $::env(BUILD)/5_4_place.odb
apply_platform_settings
set mode $::env(TIMING_MODE)
read_sdc constraints/$::env(DESIGN)/$mode.sdc
estimate_parasitics -placement
set file [open $::env(BUILD)/reports/mode_$mode.txt w]

# Summarize setup at the slow corner and hold at the fast one
puts $file [format "%s: setup at SS WNS %.1f ps, TNS %.1f ps, %d failing; hold at FF WNS %.1f ps, TNS %.1f ps, %d failing" \
  $mode [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd SS max]}] \
  [sta::endpoint_violation_count max] [expr {1e12 * [sta::worst_slack_scene FF min]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd FF min]}] [sta::endpoint_violation_count min]]

# List the failing endpoints with their start points
foreach {delay corner} {max SS min FF} {
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set path [$end path]
    set start [$path start_path]
    puts $file [format "  %s %8.1f ps  %s  from  %s" [expr {$delay eq "max" ? "setup" : "hold "}] \
      [expr {1e12 * [$end slack]}] [get_full_name [$end pin]] [get_full_name [$start pin]]]
  }
}
close $file
puts [read [open $::env(BUILD)/reports/mode_$mode.txt]]
