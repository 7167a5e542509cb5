# Top level ECO, post-route round: time the routed ECO on its own extraction and repair what its routing moved
# The ECO times its repairs on the wires extracted before them, and its routing then moves the changed nets
# and their neighbours: in the third one-corner trial its own timing met tile 3's results and the scan-path
# hold, and the routed result missed them by up to 28 ps and 0.4 ps (runs, "Top on the signed-off tile,
# third one-corner trial").

set build $::env(BUILD)
set reports $build/reports
file delete $build/6_6_post.written
source $::env(FLOW)/top_repair.tcl
set constraints constraints/$::env(DESIGN)
set ::env(REPAIR_HOLD_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS)

# Extract the routed ECO, note its nets and cells, and take the fill out
set ::env(REPAIR_SPEF) ""
repair_session prepare SS $constraints/func.sdc 6_5_eco 6_6_post_repair placement
set parasitics $build/6_6_post_repair_parasitics.txt

# Time every mode at both corners on the routed wires, before the round
proc report_modes {input name} {
  global constraints parasitics reports
  set file [open $reports/$name.txt w]
  foreach corner {SS FF} {
    foreach mode $::env(ECO_MODES) {
      puts $file [repair_session report $corner $constraints/$mode.sdc $input {} $parasitics \
        $reports/${name}_${mode}_$corner.rpt]
    }
  }
  close $file
}
report_modes 6_6_post_repair post_routed

# Size the drivers still over the slew limit and the slowest stage of each path within the margin at SS,
# then repair hold mode by mode at FF and at SS
# The sizing is a script of its own, because repair_timing -setup stopped OpenROAD on this database
# (signal 11 in the global router, at its first resize or buffer removal). Capture and mbist time as func
# here. Hold comes last, because the ECO's two passes moved the miss on s_axil_aresetn between setup and hold.
set ::env(REPAIR_SETUP_MARGIN_PS) $::env(POST_ECO_SETUP_MARGIN_PS)
repair_session slew SS $constraints/func.sdc 6_6_post_repair 6_6_post_repair $parasitics
set settings [list REPAIR_CORNER=SS REPAIR_SDC=$constraints/func.sdc REPAIR_INPUT=6_6_post_repair \
  REPAIR_OUTPUT=6_6_post_repair REPAIR_PARASITICS=$parasitics REPAIR_REPORT=$reports/post_size_before.rpt]
if {[catch {exec env {*}$settings openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $::env(FLOW)/top_post_size.tcl >& $build/logs/post_size.log} message]} {
  error "the sizing session failed: $message, see $build/logs/post_size.log"
}
set file [open $build/logs/post_size.log]
puts [lindex [regexp -all -inline -line {^REPAIR size.*$} [read $file]] end]
close $file

# Repair hold mode by mode at FF and at SS
foreach corner {FF SS} {
  foreach mode $::env(ECO_MODES) {
    repair_session hold $corner $constraints/$mode.sdc 6_6_post_repair 6_6_post_repair $parasitics
  }
}

# Then move the clocks of the registers at port paths that still miss setup, within the port skew limit, and
# repair hold again
set settings [list REPAIR_CORNER=SS REPAIR_SDC=$constraints/func.sdc REPAIR_INPUT=6_6_post_repair \
  REPAIR_OUTPUT=6_6_post_repair REPAIR_PARASITICS=$parasitics REPAIR_REPORT=$reports/post_ports_before.rpt]
set ff_settings [string map {REPAIR_CORNER=SS REPAIR_CORNER=FF} $settings]
if {[catch {exec env {*}$ff_settings PORT_SESSION=ff openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $::env(FLOW)/top_port_clocks.tcl >& $build/logs/post_ports_ff.log} message]} {
  error "the port registers' FF session failed: $message, see $build/logs/post_ports_ff.log"
}
set text ""
set session 0
while {1} {
  set kind [expr {$session ? "apply" : "plan"}]
  set log $build/logs/post_ports_$session.log
  if {[catch {exec env {*}$settings PORT_SESSION=$kind openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      $::env(FLOW)/top_port_clocks.tcl >& $log} message]} {
    error "the port registers' $kind session failed: $message, see $log"
  }
  set file [open $log]
  set found [read $file]
  close $file
  append text $found
  incr session
  if {$kind eq "plan" && [regexp {Port registers: 0 changes planned} $found]} {
    break
  }
  if {[regexp {Port registers: (\d+) of (\d+) changes made} $found -> made all] && $made == $all} {
    break
  }
  if {$session > 20} {
    error "the port registers' changes were not all made in 20 sessions, see $log"
  }
}
foreach line [regexp -all -inline -line {^Port registers: .*$} $text] {
  puts $line
}
puts [lindex [regexp -all -inline -line {^REPAIR ports.*$} $text] end]

foreach corner {FF SS} {
  foreach mode $::env(ECO_MODES) {
    repair_session hold $corner $constraints/$mode.sdc 6_6_post_repair 6_6_post_repair $parasitics
  }
}

# Time every mode at both corners after the last repair, so that a fix in one mode is seen to break no other
report_modes 6_6_post_repair post_modes

# Legalize, route what changed and fill
source $::env(FLOW)/backend.tcl
load_stage 6_6_post_repair
set block [ord::get_db_block]
source $::env(FLOW)/eco_procs.tcl
source $build/6_6_post_repair_before.tcl
set ::eco_log $build/logs/post_eco.log
finish_eco_kept $before $masters $placed 6_6_post 0
close [open $build/6_6_post.written w]
