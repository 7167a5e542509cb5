# Top level repair sessions, one corner each

# Run one repair step at one corner in a session of its own, and return its summary
# Settings: step, corner, constraints file, input and output databases, parasitics (placement or the
# file naming a SPEF per corner), and a report file for the report step.
proc repair_session {step corner sdc input output parasitics {report {}}} {
  set mode [file rootname [file tail $sdc]]
  set log $::env(BUILD)/logs/repair_${input}_${step}_${corner}_$mode.log
  set settings [list REPAIR_STEP=$step REPAIR_CORNER=$corner REPAIR_SDC=$sdc REPAIR_INPUT=$input \
    REPAIR_OUTPUT=$output REPAIR_PARASITICS=$parasitics REPAIR_REPORT=$report]
  if {[catch {exec env {*}$settings openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      $::env(FLOW)/top_repair_corner.tcl >& $log} message]} {
    error "repair session $step $corner $mode failed: $message, see $log"
  }
  set file [open $log]
  set lines [regexp -all -inline -line {^REPAIR .*$} [read $file]]
  close $file
  if {$step ne "prepare" && ![llength $lines]} {
    error "repair session $step $corner $mode left no summary, see $log"
  }
  puts [lindex $lines end]
  return [lindex $lines end]
}

# Route an ECO's changes and write the database as BUILD/output.odb, marking the stage's database whole
# where mark is set
# The routing reconnects a pin of each changed net, which a dont_touch cell refuses (ODB-0370), so the
# tree's cells are freed for it and kept again before the database is written.
proc finish_eco_kept {before masters placed output mark} {
  set ::eco_kept [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  set ::eco_output $output
  set ::eco_mark $mark
  foreach inst $::eco_kept {
    $inst setDoNotTouch 0
  }
  proc ::write_eco {} {
    foreach inst $::eco_kept {
      $inst setDoNotTouch 1
    }
    write_db $::env(BUILD)/$::eco_output.odb
    if {$::eco_mark} {
      close [open $::env(BUILD)/6_5_eco.written w]
    }
  }
  global_route -start_incremental
  finish_eco $before $masters $placed
}
