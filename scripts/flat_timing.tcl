# Flat timing of the unit

cd [file dirname [file dirname [file normalize [info script]]]]
set check [expr {[info exists ::env(FLAT_CHECK)] ? $::env(FLAT_CHECK) : "timing"}]
set label [expr {$check eq "skew" ? "clock_skew" : "flat_timing"}]
source scripts/sta_procs.tcl
set scratch build/checks/flat
file mkdir $scratch
set tile_count 8
set skew_limit_ps 100.0

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Levels: tile i, or top for spine registers and ports
proc level_of {name} {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> index]} {
    return "tile$index"
  }
  return top
}

if {![info exists ::env(FLAT_SESSION)]} {
  set start [clock seconds]

  # Pick each level's netlist, the final one when it exists, else one written from the placed database
  # FLAT_TOP_NETLIST and FLAT_TILE_NETLIST name others.
  foreach {level variable} {tmu_top FLAT_TOP_NETLIST tmu_tile FLAT_TILE_NETLIST} {
    set final($level) 0
    if {[info exists ::env($variable)]} {
      set netlist $::env($variable)
      if {![file exists $netlist]} {
        fail "$variable names $netlist, which does not exist"
      }
    } elseif {[file exists build/$level/6_final.v]} {
      set netlist build/$level/6_final.v
      set final($level) 1
    } elseif {[file exists build/$level/5_4_place.odb]} {
      set netlist $scratch/${level}_5_4_place.v
      puts "$label: writing $netlist from build/$level/5_4_place.odb"
      set file [open $scratch/write_$level.tcl w]
      puts $file "read_db build/$level/5_4_place.odb\nwrite_verilog $netlist"
      close $file
      if {[catch {exec openroad -no_init -no_splash -exit -threads 1 $scratch/write_$level.tcl \
          >& $scratch/write_$level.log}] || ![file exists $netlist]} {
        fail "openroad cannot write $netlist, see $scratch/write_$level.log"
      }
    } else {
      fail "no build/$level/6_final.v and no build/$level/5_4_place.odb"
    }
    set ::env($variable) $netlist
    puts "$label: $level netlist $netlist"
  }

  # Pick the constraints: beside the final netlists, the top's constraints as sign-off read them for each
  # mode and corner (effective.sdc), so that each budget counts from the register that sign-off counts it
  # from; beside placed netlists, the mode's own SDC, whose budgets then count from the flat unit's mean
  # Sign-off times the top with the tiles as views, so its mean clock arrival is that of the top's own
  # registers, and each budget counts from the one nearest it. Read flat, the same SDC takes the mean over
  # the tiles' registers too, 23.1 ps later at SS on the build of b894c6e, which moved every port budget by
  # that much against the one that sign-off holds the unit to. FLAT_CONSTRAINTS names another folder of
  # MODE/CORNER/effective.sdc.
  if {[info exists ::env(FLAT_CONSTRAINTS)]} {
    set constraints $::env(FLAT_CONSTRAINTS)
  } elseif {$final(tmu_top)} {
    set constraints build/signoff/tmu_top/timing
  } else {
    set constraints ""
  }
  if {$constraints ne ""} {
    foreach corner {SS FF} {
      foreach mode {func shift capture mbist} {
        if {![file exists $constraints/$mode/$corner/effective.sdc]} {
          fail "no $constraints/$mode/$corner/effective.sdc: run sign-off of the top first, or name a folder in FLAT_CONSTRAINTS"
        }
      }
    }
  }
  set ::env(FLAT_CONSTRAINTS_READ) $constraints
  puts "$label: constraints [expr {$constraints eq "" ? "constraints/tmu_top/MODE.sdc, budgets from the flat mean" : "$constraints/MODE/CORNER/effective.sdc"}]"

  if {$check ni {timing skew}} {
    fail "FLAT_CHECK is $check, not timing or skew"
  }

  # Pick each level's parasitics, a folder with one SPEF a corner
  # Sign-off's are taken only beside a final netlist, because a placed one does not match them.
  foreach {level variable} {tmu_top FLAT_TOP_PARASITICS tmu_tile FLAT_TILE_PARASITICS} {
    if {[info exists ::env($variable)]} {
      foreach corner {SS FF} {
        if {![file exists $::env($variable)/$corner.spef]} {
          fail "$variable names $::env($variable), which has no $corner.spef"
        }
      }
    } elseif {$final($level) && [file exists build/signoff/$level/parasitics/SS.spef] \
        && [file exists build/signoff/$level/parasitics/FF.spef]} {
      set ::env($variable) build/signoff/$level/parasitics
    } else {
      set ::env($variable) ""
    }
    puts "$label: $level parasitics [expr {$::env($variable) eq "" ? "none" : "$::env($variable)/CORNER.spef"}]"
  }

  # Copy the sequential libraries with the clock gates' fall arc made unconditional
  # OpenSTA drops an arc without a condition once another arc between the same pins has a condition that
  # case analysis makes true. The kit's clock gates carry their fall arc under (ENA) + (!ENA * SE), so a gate
  # whose test enable is held high passes no rising edge and every flop behind it goes unconstrained.
  file mkdir $scratch/liberty
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      set library $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      if {![file exists $library]} {
        fail "$library is missing"
      }
      set file [open $library]
      set text [read $file]
      close $file
      set gates [regexp -all {clock_gating_integrated_cell} $text]
      set dropped [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
      if {$gates == 0 || $dropped != $gates} {
        fail "[file tail $library] has $gates clock gates and $dropped conditional fall arcs, not one a gate"
      }
      set file [open $scratch/liberty/[file tail $library].[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $scratch/liberty/[file tail $library].[pid] $scratch/liberty/[file tail $library]
    }
  }
  puts "$label: sequential libraries in $scratch/liberty, the fall arc of $gates clock gates each unconditional"

  # List the sessions, one a mode and corner for timing and one a corner for skew
  set sessions {}
  foreach corner {SS FF} {
    if {$check eq "skew"} {
      lappend sessions [list $corner func]
    } else {
      foreach mode {func shift capture mbist} {
        lappend sessions [list $corner $mode]
      }
    }
  }
  foreach session $sessions {
    if {![file exists constraints/tmu_top/[lindex $session 1].sdc]} {
      fail "constraints/tmu_top/[lindex $session 1].sdc is missing"
    }
  }

  # Run the sessions, two at a time unless FLAT_JOBS sets another count
  # Each loads one corner alone, because with several a generated clock's latency mixes them.
  set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 2}]
  if {![string is integer -strict $jobs] || $jobs < 1} {
    fail "FLAT_JOBS is $jobs, not a count of one or more"
  }
  set script [file normalize [info script]]
  set pending $sessions
  set running 0
  set results {}
  set notes {}
  set failed_sessions {}
  set reasons {}

  proc session_output {channel session log} {
    if {[gets $channel line] >= 0} {
      puts $log $line
      if {[string match "$::label:*" $line]} {
        puts "$::label: \[[join $session { }]\][string range $line [string length $::label:] end]"
      }
      if {[regexp "^$::label: FAIL, (.*)\$" $line -> reason]} {
        dict set ::reasons $session $reason
      }
      if {[regexp {^result (.*)$} $line -> fields]} {
        dict set ::results $session $fields
      }
      if {[regexp {^note (.*)$} $line -> note] && $note ni $::notes} {
        lappend ::notes $note
      }
      return
    }
    if {![eof $channel]} {
      return
    }
    fconfigure $channel -blocking 1
    if {[catch {close $channel}] || ![dict exists $::results $session]} {
      lappend ::failed_sessions $session
    }
    close $log
    incr ::running -1
    start_sessions
  }

  proc start_sessions {} {
    while {$::running < $::jobs && [llength $::pending]} {
      set session [lindex $::pending 0]
      set ::pending [lrange $::pending 1 end]
      set ::env(FLAT_SESSION) $session
      set name [join $session _]
      set log [open $::scratch/${::check}_$name.log w]
      set channel [open "|sta -no_init -no_splash -threads 1 -exit $::script 2>@1" r]
      fconfigure $channel -blocking 0 -buffering line
      fileevent $channel readable [list session_output $channel $session $log]
      incr ::running
      puts "$::label: started [join $session { }], log in $::scratch/${::check}_$name.log"
    }
    if {!$::running} {
      set ::all_done 1
    }
  }

  start_sessions
  vwait all_done
  unset ::env(FLAT_SESSION)

  # Summarize
  foreach note $notes {
    puts "$label: $note"
  }
  set failures {}
  foreach session $failed_sessions {
    if {[dict exists $reasons $session]} {
      lappend failures "[join $session { }]: [dict get $reasons $session]"
    } else {
      lappend failures "session [join $session { }] did not finish, see $scratch/${check}_[join $session _].log"
    }
  }
  if {$check eq "timing"} {
    puts [format "%-8s %-6s %12s %8s %12s %8s" mode corner "setup ps" failing "hold ps" failing]
    foreach session $sessions {
      if {![dict exists $results $session]} {
        continue
      }
      lassign [dict get $results $session] setup setup_failing hold hold_failing
      puts [format "%-8s %-6s %12s %8d %12s %8d" [lindex $session 1] [lindex $session 0] $setup $setup_failing \
        $hold $hold_failing]
      if {$setup < 0 || $hold < 0} {
        lappend failures "negative slack in [join $session { }]"
      }
    }
  } else {
    puts [format "%-8s %-6s %8s %10s %10s %10s %10s" level corner registers "min ps" "max ps" "mean ps" "skew ps"]
    foreach session $sessions {
      if {![dict exists $results $session]} {
        continue
      }
      foreach {level count low high mean} [dict get $results $session] {
        puts [format "%-8s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $level [lindex $session 0] $count $low $high $mean \
          [expr {$high - $low}]]
        if {$level eq "unit" && $high - $low > $skew_limit_ps} {
          lappend failures [format "core-clock skew %.1f ps at %s exceeds %.0f ps" [expr {$high - $low}] \
            [lindex $session 0] $skew_limit_ps]
        }
      }
    }
  }
  puts "$label: [expr {[clock seconds] - $start}] s"
  if {[llength $failures]} {
    fail [join $failures {; }]
  }
  puts "$label: PASS"
  exit 0
}

# One session: a corner, and a mode's constraints
lassign $::env(FLAT_SESSION) corner mode
suppress_msg 1212

# Read the corner's cells, the sequential ones from the copies, then the descriptor SRAM
# The SRAM's view comes last, because the first library read sets the units of the SDC, and its unit is 1 ns.
set libraries [cell_libraries $corner {RVT LVT SLVT} $scratch/liberty]
lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_libraries $libraries
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-6} {
  fail "the session's time unit is not 1 ps, so the SDC would be misread"
}
puts "$label: read [llength $libraries] libraries at $corner"

# Link the top with the tiles as hierarchy
set tiles [link_unit $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) $tile_count]

# Check that every cell but taps and fillers has a timing view
check_cell_views timing
puts "$label: linked tmu_top with [llength $tiles] tiles, [sta::network_leaf_instance_count] cells"

# Read each level's parasitics
set unextracted {}
if {$::env(FLAT_TOP_PARASITICS) ne ""} {
  read_spef $::env(FLAT_TOP_PARASITICS)/$corner.spef
  puts "$label: read $::env(FLAT_TOP_PARASITICS)/$corner.spef"
} else {
  lappend unextracted top
}
if {$::env(FLAT_TILE_PARASITICS) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_PARASITICS)/$corner.spef
  }
  puts "$label: read $::env(FLAT_TILE_PARASITICS)/$corner.spef into every tile"
} else {
  lappend unextracted tiles
}

# Find the clock tree of each level, from the cell that drives each register clock pin
# A level counts as built when most of its register clock pins hang on buffers or inverters.
set driver_kind {}
foreach pin [all_registers -clock_pins] {
  set level [level_of [get_full_name $pin]]
  set net [$pin net]
  if {![dict exists $driver_kind $net]} {
    set kind other
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_driver] && [$other is_leaf]} {
        set cell [[$other instance] liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
          set kind buffer
        }
      }
    }
    $connected finish
    dict set driver_kind $net $kind
  }
  dict incr clock_pins $level
  if {[dict get $driver_kind $net] eq "buffer"} {
    dict incr buffered $level
  }
}
set untreed {}
dict for {level count} $clock_pins {
  set behind [expr {[dict exists $buffered $level] ? [dict get $buffered $level] : 0}]
  if {2 * $behind <= $count} {
    lappend untreed "$level ($behind of $count register clock pins behind a clock buffer)"
  }
}
set tree_built [expr {[llength $untreed] == 0}]
if {$tree_built} {
  puts "$label: clock tree found in the top and every tile"
} else {
  puts "$label: no clock tree in [llength $untreed] levels: [lindex $untreed 0] ..."
}

# Read the mode's constraints, with clocks propagated once every level has its tree
if {$check eq "skew" && !$tree_built} {
  fail "no clock tree in [join $untreed {, }]: the skew of an ideal clock is not measured"
}
if {$tree_built} {
  set ::clock_tree_built 1
}
if {$::env(FLAT_CONSTRAINTS_READ) eq ""} {
  read_sdc constraints/tmu_top/$mode.sdc
  set sdc constraints/tmu_top/$mode.sdc
} else {
  # Sign-off writes its constraints in ns
  set sdc $::env(FLAT_CONSTRAINTS_READ)/$mode/$corner/effective.sdc
  set_cmd_units -time ns
  read_sdc $sdc
  set_cmd_units -time ps
  if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-6} {
    fail "the session's time unit is not 1 ps again after $sdc"
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {!$tree_built && [llength $unextracted] == 2} {
  puts "note ideal clocks, no parasitics: figures are not sign-off figures"
} elseif {!$tree_built && [llength $unextracted]} {
  puts "note ideal clocks, parasitics of the [join $unextracted { and }] missing: figures are not sign-off figures"
} elseif {!$tree_built} {
  puts "note ideal clocks: figures are not sign-off figures"
} elseif {[llength $unextracted]} {
  puts "note no parasitics for the [join $unextracted { and }]: figures are not sign-off figures"
}
puts "$label: read $sdc"

# Measure the core-clock arrival at every register on clk, the divided clock's left out
if {$check eq "skew"} {
  set divided {}
  foreach pin [all_registers -clock axil_clk -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $divided $name]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      fail "no clock arrival at $name"
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict lappend arrivals [level_of $name] $arrival
    dict lappend arrivals unit $arrival
  }

  # Report each tile, the top and the unit
  set fields {}
  foreach level [lsort -dictionary [dict keys $arrivals]] {
    set values [dict get $arrivals $level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend fields $level [llength $values] [format %.1f $low] [format %.1f $high] [format %.1f $mean]
    puts [format "$label: %s at %s, %d registers, arrival %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $level $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  puts "$label: [dict size $divided] registers on axil_clk left out"
  puts "result $fields"
  exit 0
}

# Check that every endpoint is constrained
# A clock edge lost at a gate leaves the flops behind it untimed, and their paths would be missing from the slack.
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $error 1 end]
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, among them [join [lrange $unconstrained 0 2] {, }]"
}
puts "$label: every endpoint constrained"

# Summarize setup and hold
set report $scratch/timing_${corner}_$mode.rpt
set summary {}
foreach {delay name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $delay]
  set failing [sta::endpoint_violation_count $delay]
  lappend summary [picoseconds $worst] $failing
  puts "$label: $name worst slack [picoseconds $worst] ps, total negative [picoseconds \
    [sta::total_negative_slack_cmd $delay]] ps, $failing failing endpoints"
}

# List the worst paths, then the worst that cross a tile boundary
set boundary [get_pins -of_objects $tiles]
foreach {delay name} {max setup min hold} {
  foreach {scope options} [list all {} crossing [list -through $boundary]] {
    set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 {*}$options]
    set ranked {}
    foreach end $ends {
      lappend ranked [list [$end slack] $end]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
      set end [lindex $entry 1]
      set from [get_full_name [[[$end path] start_path] pin]]
      set to [get_full_name [$end pin]]
      puts [format "$label: %s %-8s %8s ps  %s (%s) from %s (%s)" $name $scope [picoseconds [$end slack]] \
        $to [level_of $to] $from [level_of $from]]
    }
  }
}

# Count the failing endpoints reached across a tile boundary
foreach {delay name} {max setup min hold} {
  set crossing [find_timing_paths -path_delay $delay -through $boundary -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  puts "$label: $name [llength $crossing] failing endpoints across a tile boundary"
}

# Write the full paths
sta::redirect_file_begin $report
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
puts "$label: paths in $report"
puts "result $summary"
exit 0
