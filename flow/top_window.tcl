# Top level reclock of an input's capture register, one corner a session

# The input's window at SS (setup plus hold) is what is left of its budget after the derates act on the whole
# clock latency of its reference register and of its capture register, and on the data path's cells. A capture
# register behind the divided clock's delay chain, with hold buffers to match, loses about 10 ps of window to
# the chain's cells. This takes the register's clock from an earlier net of its own delay chain and moves all
# but the first of its input's buffers to the path into the next synchronizer stage, where they keep that
# path's hold. No cell is made or removed, only pins are moved from net to net.
if {$::env(WINDOW_SESSION) eq "finish"} {
  set build $::env(BUILD)
  set reports $build/reports
  source $::env(FLOW)/backend.tcl
  source $::env(FLOW)/top_repair.tcl
  load_stage $::env(REPAIR_OUTPUT)
  set block [ord::get_db_block]
  source $::env(FLOW)/eco_procs.tcl
  source $build/$::env(REPAIR_OUTPUT)_before.tcl
  set ::eco_log $build/logs/window_finish_$::env(REPAIR_CORNER).log
  finish_eco_kept $before $masters $placed $::env(WINDOW_OUTPUT) 0
  close [open $build/$::env(WINDOW_OUTPUT).written w]
  exit
}

set ::env(REPAIR_STEP) report
source $::env(FLOW)/top_repair_corner.tcl
set corner $::env(REPAIR_CORNER)

# Pins by database object
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {iterm side {edges {rise fall}}} {
  set pin [get_pins -quiet [pin_name $iterm]]
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "window: no arrival at [pin_name $iterm]"
  }
  return [tcl::mathfunc::$side {*}$values]
}
proc single_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Find the register, the next stage's data pin and the input's buffers
set register [$block findInst $::env(WINDOW_REGISTER)]
set next_stage [$block findInst $::env(WINDOW_NEXT)]
set port [$block findBTerm $::env(WINDOW_PORT)]
if {$register eq "NULL" || $next_stage eq "NULL" || $port eq "NULL"} {
  error "window: no $::env(WINDOW_REGISTER), $::env(WINDOW_NEXT) or $::env(WINDOW_PORT)"
}
set data_pin [$register findITerm D]
set clock_pin [$register findITerm CLK]
set next_pin [$next_stage findITerm D]
report_checks -from [get_ports $::env(WINDOW_PORT)] -to [get_pins [pin_name $data_pin]] -path_delay min_max \
  -fields {slew cap} -digits 2
set buffers {}
set net [$port getNet]
while {1} {
  set load [single_load $net]
  if {$load eq ""} {
    error "window: net [$net getName] on the input's path has other than one load"
  }
  if {$load eq $data_pin} {
    break
  }
  set inst [$load getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "window: [$inst getName] on the input's path is no buffer"
  }
  lappend buffers $inst
  set net [[$inst findITerm Y] getNet]
}
if {![llength $buffers]} {
  puts "WINDOW none: the input reaches its register without a buffer"
  exit
}

# Measure the present window and the next stage's hold
# A path is read at once, since the next search frees it.
proc worst_slack {from to kind} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $kind] 0]
  return [expr {$path eq "" ? "none" : [get_property $path slack]}]
}
set setup [worst_slack [get_ports $::env(WINDOW_PORT)] [get_pins [pin_name $data_pin]] max]
set hold [worst_slack [get_ports $::env(WINDOW_PORT)] [get_pins [pin_name $data_pin]] min]
set stage_hold [worst_slack [get_pins [pin_name $clock_pin]] [get_pins [pin_name $next_pin]] min]
if {$hold eq "none" || $stage_hold eq "none"} {
  error "window: no timed hold path to [pin_name $data_pin] or [pin_name $next_pin]"
}
set early [arrival $clock_pin min rise]
set late [arrival $clock_pin max rise]
lassign [::clock_arrival::measure $::env(WINDOW_CLOCK)] clock pins means
set mean [expr {1e12 * [dict get $means $corner]}]
puts [format "WINDOW present: setup %s ps, hold %.2f ps, next stage hold %.2f ps, clock %.1f to %.1f ps, mean %.1f ps" \
  $setup $hold $stage_hold $early $late $mean]

# List the clock nets that the register can take: its own leaf and each net up its chain of single buffers
set leaf [$clock_pin getNet]
set wire_early [expr {$early - [arrival [$leaf getFirstOutput] min rise]}]
set wire_late [expr {$late - [arrival [$leaf getFirstOutput] max rise]}]
set taps [list $leaf]
set driver [[$leaf getFirstOutput] getInst]
while {[string match BUF* [[$driver getMaster] getName]]} {
  set net [[$driver findITerm A] getNet]
  set source [$net getFirstOutput]
  if {$source eq "NULL" || [single_load $net] eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
    break
  }
  lappend taps $net
  set driver [$source getInst]
}

# Estimate each tap with the first kept buffers of the input's path, the rest moved to the next stage's path
# The port keeps at least its first buffer. The arrivals of the path's pins stand in for the shortened path.
set ends [concat [lmap inst [lrange $buffers 1 end] {$inst findITerm A}] [list $data_pin]]
set data_max [arrival $data_pin max]
set data_min [arrival $data_pin min]
foreach tap $taps {
  set tap_early [expr {[arrival [$tap getFirstOutput] min rise] + $wire_early}]
  set tap_late [expr {[arrival [$tap getFirstOutput] max rise] + $wire_late}]
  set lead [expr {$mean - ($tap_early + $tap_late) / 2.0}]
  for {set kept 1} {$kept <= [llength $buffers]} {incr kept} {
    set end [lindex $ends [expr {$kept - 1}]]
    set moved_min [expr {$data_min - [arrival $end min]}]
    set new_setup [expr {$setup eq "none" ? "none"
      : [format %.2f [expr {$setup + $tap_early - $early + $data_max - [arrival $end max]}]]}]
    set new_hold [expr {$hold - $moved_min - ($tap_late - $late)}]
    set new_stage [expr {$stage_hold - ($late - $tap_late) + $moved_min}]
    puts [format "WINDOW tap %s %d %s %.2f %.2f %.2f" [$tap getName] $kept $new_setup $new_hold $new_stage $lead]
  }
}

# Move the pins of the chosen tap and split
if {$::env(WINDOW_SESSION) eq "apply"} {
  lassign $::env(WINDOW_CHOICE) tap_name kept
  set tap [$block findNet $tap_name]
  if {$tap eq "NULL" || $kept < 1 || $kept > [llength $buffers]} {
    error "window: no tap $tap_name or split $kept"
  }
  foreach inst [concat [list $register $next_stage] $buffers] {
    set kept_touch([$inst getName]) [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }

  # Clock the register from the tap
  $clock_pin disconnect
  $clock_pin connect $tap

  # Feed the register from the last kept buffer, and the next stage through the moved ones
  if {$kept < [llength $buffers]} {
    set first_moved [lindex $buffers $kept]
    set last_moved [lindex $buffers end]
    set stage_net [$next_pin getNet]
    set kept_net [[$first_moved findITerm A] getNet]
    set moved_net [$data_pin getNet]
    $data_pin disconnect
    [$first_moved findITerm A] disconnect
    $next_pin disconnect
    $data_pin connect $kept_net
    [$first_moved findITerm A] connect $stage_net
    $next_pin connect $moved_net
  }
  foreach inst [concat [list $register $next_stage] $buffers] {
    $inst setDoNotTouch $kept_touch([$inst getName])
  }
  puts "WINDOW apply: [$register getName] on [$tap getName], $kept of [llength $buffers] buffers kept"
  write_db $build/$::env(REPAIR_OUTPUT).odb
}
