# Timing views of a level against flat timing

cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/sta_procs.tcl
set level [expr {[info exists ::env(VIEW_CHECK_LEVEL)] ? $::env(VIEW_CHECK_LEVEL) : "tmu_tile"}]
set label [expr {$level eq "tmu_top" ? "top_view_check" : "view_check"}]
set scratch build/checks/$label
set tile_count 8
set tolerance_ps 5.0
set kinds {setup hold clock_to_output_max clock_to_output_min}
# VIEW_CHECK_DRIVER=none leaves the data ports undriven, as when the view was written
set driver [expr {[info exists ::env(VIEW_CHECK_DRIVER)] ? $::env(VIEW_CHECK_DRIVER) : "BUFx4_ASAP7_75t_R"}]

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# Inputs of a corner, each replaceable through the environment: the level's netlist, parasitics and view,
# and for the top the tile's netlist and parasitics, which flat timing links into every tile, and the SRAM's view
proc inputs {corner} {
  set level $::level
  set netlist build/$level/6_final.v
  set parasitics build/$level/${level}_$corner.spef
  set view build/$level/${level}_$corner.lib
  set variables [list VIEW_CHECK_NETLIST netlist VIEW_CHECK_SPEF_$corner parasitics VIEW_CHECK_VIEW_$corner view]
  if {$level eq "tmu_top"} {
    set tile_netlist build/tmu_tile/6_final.v
    set tile_parasitics build/tmu_tile/tmu_tile_$corner.spef
    set sram $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
    lappend variables VIEW_CHECK_TILE_NETLIST tile_netlist VIEW_CHECK_TILE_SPEF_$corner tile_parasitics
  }
  foreach {variable name} $variables {
    if {[info exists ::env($variable)]} {
      set $name $::env($variable)
    }
  }
  if {$level eq "tmu_top"} {
    return [list $netlist $parasitics $view $tile_netlist $tile_parasitics $sram]
  }
  return [list $netlist $parasitics $view]
}

if {![info exists ::env(VIEW_CHECK_SESSION)]} {
  set start [clock seconds]
  if {$level ni {tmu_tile tmu_top}} {
    fail "VIEW_CHECK_LEVEL is $level, not tmu_tile or tmu_top"
  }
  set default_corners [expr {$level eq "tmu_top" ? {SS TT FF} : {SS FF}}]
  set corners [expr {[info exists ::env(VIEW_CHECK_CORNERS)] ? $::env(VIEW_CHECK_CORNERS) : $default_corners}]
  if {![llength $corners]} {
    fail "VIEW_CHECK_CORNERS names no corner"
  }

  # Check every input before the first session
  set missing {}
  foreach corner $corners {
    if {$corner ni {SS TT FF}} {
      fail "corner $corner is not SS, TT or FF"
    }
    lassign [inputs $corner] netlist parasitics view tile_netlist tile_parasitics sram
    puts "$label: $corner netlist $netlist, parasitics $parasitics, view $view"
    if {$level eq "tmu_top"} {
      puts "$label: $corner tile netlist $tile_netlist, tile parasitics $tile_parasitics, SRAM view $sram"
    }
    foreach file [inputs $corner] {
      if {![file exists $file] && $file ni $missing} {
        lappend missing $file
      }
    }
  }
  if {[llength $missing]} {
    fail "missing [join $missing {, }]"
  }
  foreach corner $corners {
    foreach file [inputs $corner] {
      if {![info exists digest($file)]} {
        set digest($file) [string range [lindex [exec sha256sum $file] 0] 0 11]
        puts "$label: sha256 $digest($file)... $file"
      }
    }
  }
  puts "$label: $level, data inputs driven by $driver, outputs loaded with 10 fF, clock ports undriven"
  if {[catch {exec sta -version} version]} {
    fail "sta does not run: $version"
  }
  file mkdir $scratch
  foreach corner $corners {
    file delete $scratch/flat_$corner.txt $scratch/view_$corner.txt
  }

  # Run the flat sessions of every corner side by side, one thread each, then the view sessions
  set script [file normalize [info script]]
  foreach side {flat view} {
    foreach corner $corners {
      set ::env(VIEW_CHECK_SESSION) [list $side $corner]
      set log $scratch/${side}_$corner.log
      set pipe($corner) [open [list | sh -c {sta -no_init -no_splash -threads 1 -exit "$0" > "$1" 2>&1; echo $?} \
        $script $log] r]
      puts "$label: started $side $corner, log in $log"
    }
    foreach corner $corners {
      set status [string trim [read $pipe($corner)]]
      set log $scratch/${side}_$corner.log
      if {[catch {close $pipe($corner)}] || $status ne "0" || ![file exists $scratch/${side}_$corner.txt]} {
        set reason "see $log"
        set file [open $log]
        foreach line [split [read $file] \n] {
          if {[regexp "^$label: FAIL, (.*)\$" $line -> text]} {
            set reason $text
          }
        }
        close $file
        fail "$side session at $corner did not finish: $reason"
      }
      puts "$label: finished $side $corner"
    }
  }
  unset ::env(VIEW_CHECK_SESSION)

  # Compare the two sides port by port
  proc read_figures {path} {
    set figures {}
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 6} {
        fail "cannot parse '$line' in $path"
      }
      lassign $line kind clock edge port transition value
      dict set figures [list $kind $clock $edge $port $transition] $value
    }
    close $file
    return $figures
  }
  set failures {}
  set overall {}
  puts [format "%-6s %-20s %6s %10s %10s  %s" corner figure compared "worst ps" "over tol" "port"]
  foreach corner $corners {
    set flat [read_figures $scratch/flat_$corner.txt]
    set view [read_figures $scratch/view_$corner.txt]
    set keys [lsort -unique [concat [dict keys $flat] [dict keys $view]]]
    set unmatched {}
    foreach kind $kinds {
      set count 0
      set over 0
      set worst {}
      foreach key $keys {
        lassign $key key_kind clock edge port transition
        if {$key_kind ne $kind} {
          continue
        }
        set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
        set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}]
        if {$flat_value eq "none" && $view_value eq "none"} {
          continue
        }
        if {$flat_value eq "none" || $view_value eq "none"} {
          lappend unmatched "$kind $port $transition at $clock $edge (flat $flat_value, view $view_value)"
          continue
        }
        incr count
        set difference [expr {$view_value - $flat_value}]
        if {abs($difference) > $tolerance_ps} {
          incr over
        }
        if {![llength $worst] || abs($difference) > abs([lindex $worst 0])} {
          set worst [list $difference "$port $transition at $clock $edge" $flat_value $view_value]
        }
      }
      if {!$count} {
        lappend failures "no $kind figure compared at $corner"
        continue
      }
      lassign $worst difference where flat_value view_value
      puts [format "%-6s %-20s %6d %+10.1f %10d  %s (flat %.1f, view %.1f)" $corner $kind $count $difference \
        $over $where $flat_value $view_value]
      if {![llength $overall] || abs($difference) > abs([lindex $overall 0])} {
        set overall [list $difference "$kind at $corner, $where"]
      }
      if {$over} {
        lappend failures [format "%d %s figures at %s differ by more than %.0f ps, worst %+.1f ps at %s" \
          $over $kind $corner $tolerance_ps $difference $where]
      }
    }
    if {[llength $unmatched]} {
      lappend failures "[llength $unmatched] figures at $corner exist on one side only, first [lindex $unmatched 0]"
    }
  }
  if {[llength $overall]} {
    puts [format "$label: worst difference %+.1f ps (%s), tolerance %.0f ps" {*}$overall $tolerance_ps]
  }
  puts "$label: [expr {[clock seconds] - $start}] s"
  if {[llength $failures]} {
    fail [join $failures {; }]
  }
  puts "$label: PASS"
  exit 0
}

# One session: the flat level or its view, at one corner
lassign $::env(VIEW_CHECK_SESSION) side corner
lassign [inputs $corner] netlist parasitics view tile_netlist tile_parasitics sram
suppress_msg 1212

# Read the corner's cells, then the SRAM's view, whose unit of 1 ns must not set the session's
set libraries [cell_libraries $corner {RVT LVT SLVT}]
if {$side eq "flat" && $level eq "tmu_top"} {
  lappend libraries $sram
}
foreach library $libraries {
  read_liberty $library
}
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-6} {
  fail "the session's time unit is not 1 ps"
}

# Read the level's ports from the module header of its netlist
set ports {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend ports $direction [string trim $range] $name
  } elseif {[regexp {^\s*(wire|endmodule)\b} $line]} {
    break
  }
}
close $file
if {[llength $ports] < 6} {
  fail "found no port list in $netlist"
}
if {"inout" in $ports} {
  fail "$netlist has an inout port, which the check does not compare"
}

if {$side eq "flat"} {
  # Link the level's own netlist with its parasitics, and the top with its tiles' netlist and parasitics
  if {$level eq "tmu_top"} {
    set tiles [link_unit $tile_netlist $netlist $tile_count]
  } else {
    read_verilog $netlist
    link_design $level
  }
  check_cell_views timing
  read_spef $parasitics
  if {$level eq "tmu_top"} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_parasitics
    }
    puts "$label: linked [llength $tiles] tiles from $tile_netlist, read $tile_parasitics into each"
  }

  # Check that every driver with a load has its parasitics
  # The clock tree's dummy loads drive no net, and unused input ports have no load; both are listed as
  # unannotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [$pin net] : [get_nets -quiet $name]}]
    if {$net eq "NULL" || ![llength $net]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] > [llength $pin]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
  }
  puts "$label: linked $level from $netlist, read $parasitics ($unannotated unannotated drivers, none with a load)"
} else {
  # Place the view in a shell with the level's ports, wired straight through
  read_liberty $view
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} {
    fail "$view holds [llength $cells] cells named $level, not one"
  }
  set shell $scratch/shell_$corner.v
  set port_names {}
  set declarations {}
  set connections {}
  foreach {direction range name} $ports {
    lappend port_names $name
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  set file [open $shell w]
  puts $file "module view_shell ([join $port_names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $level u_view (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $shell
  link_design view_shell

  # Match the view's pins to the netlist's ports, the supply pins that the view lists as inputs aside
  set pins [lsearch -all -inline -not -regexp [lmap pin [get_pins u_view/*] {get_name $pin}] {^(VDD|VSS)$}]
  set unmatched {}
  foreach pin $pins {
    if {![llength [get_ports -quiet $pin]]} {
      lappend unmatched $pin
    }
  }
  if {[llength $unmatched] || [llength $pins] != [llength [get_ports *]]} {
    fail "the view's pins do not match the netlist's ports ([llength $pins] pins, [llength [get_ports *]] ports)"
  }
  puts "$label: linked the view $view in $shell"
}

# Read the clocks and the clock edge rate of the views from the level's settings, and the shared default
# of the edge rate where the level sets none
proc setting {text pattern} {
  if {[regexp -line $pattern $text -> value]} {
    return [string trim $value]
  }
  return ""
}
set text {}
foreach path [list flow/$level.mk flow/flow.mk] {
  set file [open $path]
  lappend text [read $file]
  close $file
}
lassign $text level_text shared_text
set clock_port [setting $level_text {^export CLOCK_PORT\s*=\s*(\S+)}]
set period [setting $level_text {^export CLOCK_PERIOD_PS\s*=\s*(\d+)}]
if {$clock_port eq "" || $period eq ""} {
  fail "no CLOCK_PORT or CLOCK_PERIOD_PS in flow/$level.mk"
}
set transition [setting $level_text "^export CLOCK_TRANSITION_PS_$corner\\s*=\\s*(\\d+)"]
if {$transition eq ""} {
  set transition [setting $shared_text "^export CLOCK_TRANSITION_PS_$corner\\s*\\?=\\s*(\\d+)"]
}
if {$transition eq ""} {
  fail "no CLOCK_TRANSITION_PS_$corner in flow/$level.mk or flow/flow.mk"
}
set clocks [list $clock_port $clock_port $period {*}[setting $level_text {^export VIEW_CLOCKS\s*=(.*)$}]]
if {[llength $clocks] % 3} {
  fail "VIEW_CLOCKS in flow/$level.mk is not a list of name, port and period"
}

# Time the ports from the clock edges that the views were written with
# The clock ports have no driving cell, as when the view was written, so that the clock insertion counts the
# same on both sides, and the edge rate of the level's settings at this corner. Data ports are driven and
# loaded as in the level's interface constraints.
set clock_ports {}
foreach {name port clock_period} $clocks {
  create_clock -name $name -period $clock_period [get_ports $port]
  lappend clock_ports $port
}
set_input_transition $transition [get_ports $clock_ports]
set_propagated_clock [all_clocks]
proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}
set data_inputs [get_ports [lmap name [names [all_inputs]] {
  if {$name in $clock_ports} {
    continue
  }
  set name
}]]
if {$driver ne "none"} {
  set_driving_cell -lib_cell $driver -pin Y $data_inputs
}
set_load 10 [all_outputs]
set_input_delay 0 -clock $clock_port $data_inputs
set_output_delay 0 -clock $clock_port [all_outputs]

# Refuse a path from an input straight to an output, because the view carries none and none is compared
set through [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay max]
if {[llength $through]} {
  set end [lindex $through 0]
  fail "path from [get_full_name [[[$end path] start_path] pin]] to [get_full_name [$end pin]] through $level"
}

# Measure each port for a rising and a falling edge against each edge of each clock: setup and hold as the
# margin that an input needs before and after the clock edge at the clock port, clock-to-output as the
# arrival at an output, in ps. The port delays are set on the same edge that the paths are taken to or from.
# One search returns the worst path of each path group, data, recovery or clock gating, for max and for min.
proc worst_slacks {options} {
  set slacks {max none min none}
  foreach end [find_timing_paths {*}$options -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set kind [$end min_max]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict get $slacks $kind] eq "none" || $slack < [dict get $slacks $kind]} {
      dict set slacks $kind $slack
    }
  }
  return $slacks
}
set figures [open $scratch/${side}_$corner.txt.tmp w]
set count 0
foreach {name port clock_period} $clocks {
  set clock [get_clocks $name]
  foreach edge {rise fall} {
    set reference [expr {$edge eq "fall" ? "-clock_fall" : ""}]
    unset_input_delay $data_inputs
    unset_output_delay [all_outputs]
    set_input_delay 0 -clock $clock {*}$reference $data_inputs
    set_output_delay 0 -clock $clock {*}$reference [all_outputs]
    puts "$label: $side $corner, measuring against the $edge edge of $name"

    # Search the inputs one by one only where some input reaches this edge, because a search from one
    # input costs as much without a path as with one
    set inputs [names $data_inputs]
    if {![llength [find_timing_paths -from $data_inputs -${edge}_to $clock -path_delay min_max]]} {
      puts "$label: $side $corner, no input is captured at the $edge edge of $name"
      set inputs {}
    }
    foreach input $inputs {
      foreach transition {rise fall} {
        lassign [worst_slacks [list -${transition}_from [get_ports $input] -${edge}_to $clock]] - setup - hold
        puts $figures [list setup $name $edge $input $transition \
          [expr {$setup eq "none" ? "none" : $clock_period - $setup}]]
        puts $figures [list hold $name $edge $input $transition [expr {$hold eq "none" ? "none" : -$hold}]]
        incr count 2
      }
    }
    foreach output [names [all_outputs]] {
      foreach transition {rise fall} {
        lassign [worst_slacks [list -${edge}_from $clock -${transition}_to [get_ports $output]]] - late - early
        puts $figures [list clock_to_output_max $name $edge $output $transition \
          [expr {$late eq "none" ? "none" : $clock_period - $late}]]
        puts $figures [list clock_to_output_min $name $edge $output $transition $early]
        incr count 2
      }
    }
  }
}
close $figures
file rename -force $scratch/${side}_$corner.txt.tmp $scratch/${side}_$corner.txt
puts "$label: $side $corner, $count figures over [llength $data_inputs] inputs and [llength [all_outputs]] outputs"
exit 0
