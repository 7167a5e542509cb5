# Tile view against flat timing

cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/sta_procs.tcl
set label view_check
set scratch build/checks/view_check
set tolerance_ps 5.0
set kinds {setup hold clock_to_output_max clock_to_output_min}
# VIEW_CHECK_DRIVER=none leaves the data ports undriven, as when the view was written
set driver [expr {[info exists ::env(VIEW_CHECK_DRIVER)] ? $::env(VIEW_CHECK_DRIVER) : "BUFx4_ASAP7_75t_R"}]

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# Inputs of a corner, each replaceable through the environment
proc inputs {corner} {
  set netlist build/tmu_tile/6_final.v
  set parasitics build/tmu_tile/tmu_tile_$corner.spef
  set view build/tmu_tile/tmu_tile_$corner.lib
  foreach {variable name} [list VIEW_CHECK_NETLIST netlist VIEW_CHECK_SPEF_$corner parasitics \
      VIEW_CHECK_VIEW_$corner view] {
    if {[info exists ::env($variable)]} {
      set $name $::env($variable)
    }
  }
  return [list $netlist $parasitics $view]
}

if {![info exists ::env(VIEW_CHECK_SESSION)]} {
  set start [clock seconds]
  set corners [expr {[info exists ::env(VIEW_CHECK_CORNERS)] ? $::env(VIEW_CHECK_CORNERS) : {SS FF}}]
  if {![llength $corners]} {
    fail "VIEW_CHECK_CORNERS names no corner"
  }

  # Check every input before the first session
  set missing {}
  foreach corner $corners {
    if {$corner ni {SS TT FF}} {
      fail "corner $corner is not SS, TT or FF"
    }
    lassign [inputs $corner] netlist parasitics view
    puts "$label: $corner netlist $netlist, parasitics $parasitics, view $view"
    foreach file [list $netlist $parasitics $view] {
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
  puts "$label: data inputs driven by $driver, outputs loaded with 10 fF, clock port undriven"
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
      if {[llength $line] != 4} {
        fail "cannot parse '$line' in $path"
      }
      lassign $line kind port transition value
      dict set figures [list $kind $port $transition] $value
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
        lassign $key key_kind port transition
        if {$key_kind ne $kind} {
          continue
        }
        set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
        set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}]
        if {$flat_value eq "none" && $view_value eq "none"} {
          continue
        }
        if {$flat_value eq "none" || $view_value eq "none"} {
          lappend unmatched "$kind $port $transition (flat $flat_value, view $view_value)"
          continue
        }
        incr count
        set difference [expr {$view_value - $flat_value}]
        if {abs($difference) > $tolerance_ps} {
          incr over
        }
        if {![llength $worst] || abs($difference) > abs([lindex $worst 0])} {
          set worst [list $difference "$port $transition" $flat_value $view_value]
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

# One session: the flat tile or its view, at one corner
lassign $::env(VIEW_CHECK_SESSION) side corner
lassign [inputs $corner] netlist parasitics view
suppress_msg 1212

# Read the corner's cells
foreach library [cell_libraries $corner {RVT LVT SLVT}] {
  read_liberty $library
}
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-6} {
  fail "the session's time unit is not 1 ps"
}

# Read the tile's ports from the module header of its netlist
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
  # Link the tile's own netlist with its parasitics
  read_verilog $netlist
  link_design tmu_tile
  check_cell_views timing
  read_spef $parasitics

  # Check that every driver with a load has its parasitics
  # The clock tree's dummy loads drive no net and are listed as unannotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend loaded $name
      }
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics in $parasitics, first [lindex $loaded 0]"
  }
  puts "$label: linked tmu_tile from $netlist, read $parasitics ($unannotated unannotated drivers, none with a load)"
} else {
  # Place the view in a shell with the tile's ports, wired straight through
  read_liberty $view
  set cells [get_lib_cells -quiet */tmu_tile]
  if {[llength $cells] != 1} {
    fail "$view holds [llength $cells] cells named tmu_tile, not one"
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
  puts $file "module tile_view ([join $port_names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  tmu_tile u_tile (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $shell
  link_design tile_view

  # Match the view's pins to the netlist's ports, the supply pins that the view lists as inputs aside
  set pins [lsearch -all -inline -not -regexp [lmap pin [get_pins u_tile/*] {get_name $pin}] {^(VDD|VSS)$}]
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

# Time the ports from the clock edge that the views were written with
# The clock port has no driving cell, as when the view was written, so that the clock insertion counts the
# same on both sides, and the edge rate of the tile's settings at this corner. Data ports are driven and
# loaded as in the tile's interface constraints.
set settings [open flow/tmu_tile.mk]
set text [read $settings]
close $settings
if {![regexp -line {^export CLOCK_PERIOD_PS\s*=\s*(\d+)} $text -> period]} {
  fail "no CLOCK_PERIOD_PS in flow/tmu_tile.mk"
}
if {![regexp -line "^export CLOCK_TRANSITION_PS_$corner\\s*=\\s*(\\d+)" $text -> transition]} {
  fail "no CLOCK_TRANSITION_PS_$corner in flow/tmu_tile.mk"
}
create_clock -name clk -period $period [get_ports clk]
set_input_transition $transition [get_ports clk]
set_propagated_clock [all_clocks]
proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}
set data_inputs [get_ports [lsearch -all -inline -not -exact [names [all_inputs]] clk]]
if {$driver ne "none"} {
  set_driving_cell -lib_cell $driver -pin Y $data_inputs
}
set_load 10 [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# Refuse a path from an input straight to an output, because the view carries none and none is compared
set through [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay max]
if {[llength $through]} {
  set end [lindex $through 0]
  fail "path from [get_full_name [[[$end path] start_path] pin]] to [get_full_name [$end pin]] through the tile"
}

# Measure each port for a rising and a falling edge: setup and hold as the margin that an input needs
# before and after the clock edge at the clock port, clock-to-output as the arrival at an output, in ps
proc worst_slack {options delay} {
  set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
set figures [open $scratch/${side}_$corner.txt.tmp w]
set count 0
foreach port [names $data_inputs] {
  foreach transition {rise fall} {
    set setup [worst_slack [list -${transition}_from [get_ports $port]] max]
    set hold [worst_slack [list -${transition}_from [get_ports $port]] min]
    puts $figures [list setup $port $transition [expr {$setup eq "none" ? "none" : $period - $setup}]]
    puts $figures [list hold $port $transition [expr {$hold eq "none" ? "none" : -$hold}]]
    incr count 2
  }
}
foreach port [names [all_outputs]] {
  foreach transition {rise fall} {
    set late [worst_slack [list -${transition}_to [get_ports $port]] max]
    set early [worst_slack [list -${transition}_to [get_ports $port]] min]
    puts $figures [list clock_to_output_max $port $transition [expr {$late eq "none" ? "none" : $period - $late}]]
    puts $figures [list clock_to_output_min $port $transition $early]
    incr count 2
  }
}
close $figures
file rename -force $scratch/${side}_$corner.txt.tmp $scratch/${side}_$corner.txt
puts "$label: $side $corner, $count figures over [llength $data_inputs] inputs and [llength [all_outputs]] outputs"
exit 0
