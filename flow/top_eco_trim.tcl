# Top level trim of the input ports' paths, a scripted ECO on the routed post-route round
# The post-route round times its changes on the wires extracted before them, so a path with a narrow window
# can leave it once its changes are routed: s_axil_aresetn's window at SS is about 15 ps wide in sign-off,
# and on the build of b894c6e the round read the routed result 7.5 ps too fast at the port. This stage
# extracts the routed round, times it as sign-off does, and sizes only cells whose wires stay, each size
# judged at both corners and in every mode (top_trim_ports.tcl).

set build $::env(BUILD)
set reports $build/reports
file delete $build/6_7_trim.written
source $::env(FLOW)/top_repair.tcl
set constraints constraints/$::env(DESIGN)
set input 6_6_post
set repair 6_7_trim_repair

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
