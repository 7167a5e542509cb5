# Top level slew trim on the routed database
# The post-route round sizes drivers over the slew limit only within their Vt, and the trim sizes only the
# cells of input paths, so a small driver of a long net can end the flow over the limit. This stage swaps
# such drivers to the low-Vt cell of the same size, which keeps every wire, and times every mode at both
# corners before and after.

set build $::env(BUILD)
set reports $build/reports
file delete $build/6_8_slew.written
source $::env(FLOW)/top_repair.tcl
set constraints constraints/$::env(DESIGN)
set input 6_7_trim

# Extract the trimmed database
exec env EXTRACT_STAGE=$input openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $::env(FLOW)/extract_stage.tcl >& $build/logs/extract_$input.log
set spef $build/$input.spef
set parasitics $build/6_8_slew_parasitics.txt
set file [open $parasitics w]
puts $file [dict create SS $spef FF $spef]
close $file

# Time every mode at both corners
proc report_modes {input name} {
  global constraints parasitics reports
  set lines {}
  foreach corner {SS FF} {
    foreach mode $::env(ECO_MODES) {
      lappend lines [repair_session report $corner $constraints/$mode.sdc $input {} $parasitics \
        $reports/${name}_${mode}_$corner.rpt]
    }
  }
  set file [open $reports/$name.txt w]
  puts $file [join $lines "\n"]
  close $file
  return $lines
}
set before [report_modes $input slew_before]

# Swap the drivers in a session of their own
set log $build/logs/slew_swap.log
if {[catch {exec env REPAIR_CORNER=SS REPAIR_SDC=$constraints/func.sdc REPAIR_INPUT=$input \
    REPAIR_OUTPUT=6_8_slew REPAIR_SPEF=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $::env(FLOW)/top_slew_vt.tcl >& $log} message]} {
  error "the swap session failed: $message, see $log"
}
set file [open $log]
set swap_lines [regexp -all -inline -line {^SLEW .*$} [read $file]]
close $file
if {![llength $swap_lines]} {
  error "the swap session left no summary, see $log"
}
foreach line $swap_lines {
  puts $line
}

# Time the result on the same wires, and refuse a swap that lowers a worst slack below zero
set after [report_modes 6_8_slew slew_after]
foreach old $before new $after {
  set pattern {^REPAIR report (\S+) (\S+): setup WNS (\S+) ps, .* hold WNS (\S+) ps}
  if {![regexp $pattern $old -> corner mode setup_old hold_old] || ![regexp $pattern $new -> - - setup_new hold_new]} {
    error "slew: unparsed report '$old' or '$new'"
  }
  foreach kind {setup hold} {
    set was [set ${kind}_old]
    set now [set ${kind}_new]
    if {$now < 0 && $now < $was - 0.05} {
      error "slew: $kind at $corner in $mode fell from $was to $now ps"
    }
  }
}
close [open $build/6_8_slew.written w]
