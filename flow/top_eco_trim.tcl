# Top level trim of the input ports' paths, a scripted ECO on the routed post-route round
# The post-route round times its changes on the wires extracted before them, so a path with a narrow window
# can leave it once its changes are routed: s_axil_aresetn's window at SS is about 15 ps wide in sign-off,
# and on the build of b894c6e the round read the routed result 7.5 ps too fast at the port. This stage
# extracts the routed round, times it as sign-off does, and sizes only cells whose wires stay, each size
# judged at both corners and in every mode (top_trim_ports.tcl).

set build $::env(BUILD)
set reports $build/reports
file delete $build/6_7_trim.written $build/6_7_window.odb $build/6_7_window.written
source $::env(FLOW)/top_repair.tcl
set constraints constraints/$::env(DESIGN)
set input 6_6_post
set repair 6_7_trim_repair

# Reclock the named input's capture register from the tap that widens its window most (top_window.tcl)
# Each tap and split is estimated at SS and FF in func. One is taken where the least of its setup at SS and
# its hold at both corners rises by WINDOW_GAIN_PS, the next stage keeps WINDOW_STAGE_HOLD_PS of hold, and
# the register stays within WINDOW_LEAD_LIMIT_PS of its clock's mean.
proc window_session {kind corner {choice {}}} {
  global build constraints
  set log $build/logs/window_${kind}_$corner.log
  set settings [list WINDOW_SESSION=$kind WINDOW_CHOICE=$choice WINDOW_OUTPUT=6_7_window REPAIR_CORNER=$corner \
    REPAIR_SDC=$constraints/func.sdc REPAIR_INPUT=6_7_window_repair REPAIR_OUTPUT=6_7_window_repair \
    REPAIR_PARASITICS=$build/6_7_window_repair_parasitics.txt REPAIR_REPORT=]
  # OpenROAD can crash on exit after an incremental global route, so the finish is judged by its mark
  if {[catch {exec env {*}$settings openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      $::env(FLOW)/top_window.tcl >& $log} message] && !($kind eq "finish" && [file exists $build/6_7_window.written])} {
    error "the window's $kind session at $corner failed: $message, see $log"
  }
  set file [open $log]
  set lines [regexp -all -inline -line {^WINDOW .*$} [read $file]]
  close $file
  return $lines
}
if {[info exists ::env(WINDOW_REGISTER)]} {
  set ::env(REPAIR_SPEF) ""
  repair_session prepare SS $constraints/func.sdc $input 6_7_window_repair placement
  set estimates {}
  set order {}
  foreach corner {SS FF} {
    foreach line [window_session measure $corner] {
      puts "$corner $line"
      if {[regexp {^WINDOW tap (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> tap kept setup hold stage lead]} {
        dict set estimates [list $tap $kept] $corner [list $setup $hold $stage $lead]
        lappend order [list $tap $kept]
      } elseif {![regexp {^WINDOW (present|none)} $line]} {
        error "window: unparsed line '$line'"
      }
    }
  }

  # The present clock is the first tap listed, with every buffer kept
  set present [lindex [lsort -index 1 -integer -decreasing [lsearch -all -inline -index 0 $order [lindex $order 0 0]]] 0]
  set best {}
  set best_least -1e9
  set present_least -1e9
  dict for {key corners} $estimates {
    if {[dict size $corners] != 2} {
      error "window: $key was estimated at one corner only"
    }
    lassign [dict get $corners SS] setup hold stage lead
    lassign [dict get $corners FF] - hold_fast stage_fast lead_fast
    set least [expr {min($setup, $hold, $hold_fast)}]
    if {$key eq $present} {
      set present_least $least
    }
    if {min($stage, $stage_fast) < $::env(WINDOW_STAGE_HOLD_PS)
        || max(abs($lead), abs($lead_fast)) > $::env(WINDOW_LEAD_LIMIT_PS)} {
      continue
    }
    if {$least > $best_least} {
      set best $key
      set best_least $least
    }
  }
  puts [format "Window: present least %.2f ps, best %s at %.2f ps" $present_least $best $best_least]
  if {[llength $best] && $best_least >= $present_least + $::env(WINDOW_GAIN_PS)} {
    foreach line [window_session apply SS $best] {
      if {[string match "WINDOW apply*" $line]} {
        puts $line
      }
    }
    window_session finish SS
    if {![file exists $build/6_7_window.odb] || ![file exists $build/6_7_window.written]} {
      error "window: the finish session wrote no whole 6_7_window.odb"
    }
    set input 6_7_window
  }
}

# Extract the routed round, note its nets and cells, and take the fill out
set ::env(REPAIR_SPEF) ""
repair_session prepare SS $constraints/func.sdc $input $repair placement
set parasitics $build/${repair}_parasitics.txt
file delete $build/${repair}_plan.txt $build/${repair}_candidates.txt

# Time every mode at both corners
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
report_modes $repair trim_before

# One session of top_trim_ports.tcl; its TRIM lines
proc trim_session {kind corner mode} {
  global build constraints parasitics repair
  set log $build/logs/trim_${kind}_${corner}_$mode.log
  set settings [list TRIM_SESSION=$kind REPAIR_CORNER=$corner REPAIR_SDC=$constraints/$mode.sdc \
    REPAIR_INPUT=$repair REPAIR_OUTPUT=$repair REPAIR_PARASITICS=$parasitics REPAIR_REPORT=]
  if {[catch {exec env {*}$settings openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      $::env(FLOW)/top_trim_ports.tcl >& $log} message]} {
    error "the trim's $kind session at $corner in $mode failed: $message, see $log"
  }
  set file [open $log]
  set lines [regexp -all -inline -line {^TRIM .*$} [read $file]]
  close $file
  return $lines
}

# The ports to trim and the cells on their paths
foreach line [trim_session list SS func] {
  puts $line
}

# Rounds: every size alone, timed at both corners in every mode; the one that raises most the least of the
# paths' setup at SS (in the setup modes) and hold at both corners (in every mode) is kept, if it raises it
# by TRIM_GAIN_PS and moves no other path, slew or load below where it was
set plan {}
for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
  # The worst of each trial over the sessions, and the session's own worst apart from the trimmed paths
  set least {}
  set others_ok {}
  set sessions 0
  foreach corner {SS FF} {
    foreach mode $::env(ECO_MODES) {
      set timed_setup [expr {$corner eq "SS" && $mode in $::env(ECO_SETUP_MODES)}]
      set base {}
      foreach line [trim_session trial $corner $mode] {
        if {![regexp {^TRIM trial (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line \
            -> port pin cell master setup hold wns whs slews]} {
          if {[string match "TRIM trial *" $line]} {
            error "trim: unparsed line '$line'"
          }
          continue
        }
        set values {}
        if {$timed_setup && $setup ne "none"} {
          lappend values $setup
        }
        if {$hold ne "none"} {
          lappend values $hold
        }
        set key [list $port $cell $master]
        if {$cell eq "current"} {
          dict set base $port [list $values $wns $whs $slews]
        }
        lassign [dict get $base $port] base_values base_wns base_whs base_slews
        # Another path, slew or load is judged moved where the session's worst falls below both its worst
        # before and this path's own value
        set own [expr {[llength $values] ? min(0.0, [tcl::mathfunc::min {*}$values]) : 0.0}]
        set ok [expr {$slews <= $base_slews && $wns >= min($base_wns, $own) - 0.05
          && $whs >= min($base_whs, $own) - 0.05}]
        if {[llength $values]} {
          set low [tcl::mathfunc::min {*}$values]
          if {![dict exists $least $key] || $low < [dict get $least $key]} {
            dict set least $key $low
          }
        }
        if {![dict exists $others_ok $key]} {
          dict set others_ok $key 1
        }
        if {!$ok} {
          dict set others_ok $key 0
        }
      }
      incr sessions
    }
  }
  # The best size for each port, against the port's present least slack
  set chosen {}
  dict for {key low} $least {
    lassign $key port cell master
    if {$cell eq "current"} {
      continue
    }
    set now [dict get $least [list $port current current]]
    if {![dict get $others_ok $key] || $low < $now + $::env(TRIM_GAIN_PS)} {
      continue
    }
    if {![dict exists $chosen $port] || $low > [lindex [dict get $chosen $port] 2]} {
      dict set chosen $port [list $cell $master $low $now]
    }
  }
  if {![dict size $chosen]} {
    puts "Trim round $round: no size raises a port's least slack by $::env(TRIM_GAIN_PS) ps"
    break
  }
  set file [open $build/${repair}_plan.txt a]
  dict for {port choice} $chosen {
    lassign $choice cell master low now
    puts $file [list $cell $master]
    lappend plan [list $cell $master]
    puts [format "Trim round %d: %s as %s, least slack of %s from %.2f to %.2f ps over %d sessions" \
      $round $cell $master $port $now $low $sessions]
  }
  close $file
}

# Make the changes in a session of their own, and time every mode again
puts "Trim: [llength $plan] sizes"
foreach line [trim_session apply SS func] {
  puts $line
}
report_modes $repair trim_sized

# Legalize, route what changed and fill
source $::env(FLOW)/backend.tcl
load_stage $repair
set block [ord::get_db_block]
source $::env(FLOW)/eco_procs.tcl
source $build/${repair}_before.tcl
set ::eco_log $build/logs/trim_eco.log
finish_eco_kept $before $masters $placed 6_7_trim 0

# Time the routed result on its own extraction, as sign-off will
repair_session prepare SS $constraints/func.sdc 6_7_trim 6_7_trim_check placement
set parasitics $build/6_7_trim_check_parasitics.txt
report_modes 6_7_trim_check trim_routed
file delete $build/6_7_trim_check.odb
close [open $build/6_7_trim.written w]
