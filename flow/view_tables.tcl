# Early clock-to-output and edge-rate tables of a timing view

# write_timing_model gives each output one clock-to-output table, with the late arrival, and each input
# a scalar setup and hold from an ideal edge. The tile's early clock-to-output is 24 to 34 ps less than its
# late one at SS, so a level above that reads the written view alone sees hold optimistically. This adds a
# second group on the same clock edge with the early arrival to every output, and replaces each scalar setup
# and hold by a table over the input's edge rate. OpenSTA keeps only the last of two groups with the same
# pins and type unless their conditions differ, so the early group has an sdf_cond of its own. Both arcs are
# then timed, the late one setting max and the early one min arrivals.

set view_file $build/${design}_$corner.lib
set view_transitions {5 10 20 40 80 160 320}

# A level with long boundary wires names the driving cell of its interface constraints (VIEW_DRIVING_CELL).
# Its ports are then timed through those wires, in the context that the level above gives them: each
# clock-to-output table is measured at external loads and indexed by the pin's own capacitance plus the load,
# since write_timing_model scales only the last driver's delay with the load and leaves out the wire's
# resistance; and each input's setup and hold is measured from the driving cell through the wire, then
# indexed and offset by that cell's edge rate and delay into the pin's capacitance, as the level above
# times it.
set view_driver [expr {[info exists ::env(VIEW_DRIVING_CELL)] ? $::env(VIEW_DRIVING_CELL) : ""}]
set view_external_loads {0 2.5 5 10 20 40 80}
set view_driver_transitions {0 10 20 40 80 160 320}

# Read the load index of the written clock-to-output tables
set file [open $view_file]
set view_text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
    $view_text -> load_index]} {
  error "no load template in $view_file"
}
set view_loads [lmap value [split $load_index ,] {string trim $value}]

# Read each pin's capacitance, which the level above adds to its load
set pin ""
foreach line [split $view_text \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> value] && $pin ne ""} {
    set pin_capacitance($pin) $value
    set pin ""
  }
}

# List the clock edges that the written groups refer to, as clock port and edge
set view_edges {}
foreach line [split $view_text \n] {
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : (?:setup_|hold_)?(rising|falling)(?:_edge)?;} $line -> edge] && \
      [list $related $edge] ni $view_edges} {
    if {![dict exists $view_clocks $related]} {
      error "$view_file has a group related to $related, which is no clock of the session"
    }
    lappend view_edges [list $related $edge]
  }
}

# List the data ports, every port but the clock ports
set view_inputs [get_ports [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $view_clocks $name]} {
    continue
  }
  set name
}]]
set view_outputs [all_outputs]

# Refuse a path from an input straight to an output, because the ports' slacks would then mix it in
set view_clock [get_clocks [lindex [dict get $view_clocks $::env(CLOCK_PORT)] 0]]
set_input_delay 0 -clock $view_clock $view_inputs
set_output_delay 0 -clock $view_clock $view_outputs
if {[llength [find_timing_paths -from $view_inputs -to $view_outputs -path_delay min_max]]} {
  error "$design has a path from an input straight to an output"
}
unset_input_delay $view_inputs
unset_output_delay $view_outputs

# Return a port's worst slack of the given kind in the session's unit (ps), or nothing where no path is timed
proc view_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# Time the data ports against one clock edge, with the paths to and from the other edges set false
# A port's slack is its worst over every clock edge that its paths meet, so while one edge is measured the
# paths to and from the other clocks and the other edge of the same clock are set false. Returns the
# exceptions, for release_edge.
proc constrain_edge {view_edge} {
  global view_clocks view_edges view_inputs view_outputs
  lassign $view_edge clock_port edge
  set clock [get_clocks [lindex [dict get $view_clocks $clock_port] 0]]
  set reference [expr {$edge eq "falling" ? "-clock_fall" : ""}]
  set_input_delay 0 -clock $clock {*}$reference $view_inputs
  set_output_delay 0 -clock $clock {*}$reference $view_outputs
  set exceptions {}
  foreach other $view_edges {
    lassign $other other_port other_edge
    set other_clock [get_clocks [lindex [dict get $view_clocks $other_port] 0]]
    if {$other_port ne $clock_port} {
      set pair [list [list -from $view_inputs -to $other_clock] [list -from $other_clock -to $view_outputs]]
    } elseif {$other_edge ne $edge} {
      set capture [expr {$other_edge eq "rising" ? "rise" : "fall"}]
      set pair [list [list -from $view_inputs -${capture}_to $clock] [list -${capture}_from $clock -to $view_outputs]]
    } else {
      continue
    }
    foreach arguments $pair {
      if {$arguments ni $exceptions} {
        set_false_path {*}$arguments
        lappend exceptions $arguments
      }
    }
  }
  return $exceptions
}

# Clear an edge's delays and exceptions
proc release_edge {exceptions} {
  global view_inputs view_outputs
  foreach arguments $exceptions {
    unset_path_exceptions {*}$arguments
  }
  unset_input_delay $view_inputs
  unset_output_delay $view_outputs
}

# Measure each clock edge in turn, with every data port timed against it
foreach view_edge $view_edges {
  lassign $view_edge clock_port edge
  set period [lindex [dict get $view_clocks $clock_port] 1]
  puts "Measuring $view_file at the $edge edge of $clock_port"
  set exceptions [constrain_edge $view_edge]

  # Measure the early clock-to-output and its edge rate at each load of the index
  if {$view_driver eq ""} {
    foreach load $view_loads {
      set_load $load $view_outputs
      foreach port $view_outputs {
        set name [get_full_name $port]
        foreach transition {rise fall} {
          set arrival [view_slack $port slack_min_$transition]
          if {$arrival eq ""} {
            continue
          }
          set slew [get_property $port slew_min_$transition]
          lappend early_delay($name,$clock_port,${edge}_edge,$transition) [format %.5f $arrival]
          lappend early_slew($name,$clock_port,${edge}_edge,$transition) [format %.5f $slew]
        }
      }
    }
    set_load 0 $view_outputs
  }

  # Measure setup and hold at each input edge rate, as the margin before and after the clock port's edge,
  # from the interface's driving cell where the level names one
  foreach slew [expr {$view_driver eq "" ? $view_transitions : $view_driver_transitions}] {
    if {$view_driver eq ""} {
      set_input_transition $slew $view_inputs
    } else {
      set_driving_cell -lib_cell $view_driver -input_transition_rise $slew -input_transition_fall $slew $view_inputs
    }
    foreach port $view_inputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        set setup [view_slack $port slack_max_$transition]
        set hold [view_slack $port slack_min_$transition]
        if {$setup ne ""} {
          lappend constraint($name,$clock_port,setup_$edge,$transition) [format %.5f [expr {$period - $setup}]]
        }
        if {$hold ne ""} {
          lappend constraint($name,$clock_port,hold_$edge,$transition) [format %.5f [expr {-$hold}]]
        }
      }
    }
  }
  if {$view_driver eq ""} {
    set_input_transition 0 $view_inputs
  }
  release_edge $exceptions
}

if {$view_driver ne ""} {
  # Measure the late and early clock-to-output and edge rates at each external load, every edge on the
  # same wires
  foreach load $view_external_loads {
    set_load $load $view_outputs
    read_wires
    puts "Measuring $view_file at $load fF on every output"
    foreach view_edge $view_edges {
      lassign $view_edge clock_port edge
      set period [lindex [dict get $view_clocks $clock_port] 1]
      set exceptions [constrain_edge $view_edge]
      foreach port $view_outputs {
        set name [get_full_name $port]
        foreach transition {rise fall} {
          set key $name,$clock_port,${edge}_edge,$transition
          set late [view_slack $port slack_max_$transition]
          set early [view_slack $port slack_min_$transition]
          if {$late ne ""} {
            lappend late_delay($key) [format %.5f [expr {$period - $late}]]
            lappend late_slew($key) [format %.5f [get_property $port slew_max_$transition]]
          }
          if {$early ne ""} {
            lappend early_delay($key) [format %.5f $early]
            lappend early_slew($key) [format %.5f [get_property $port slew_min_$transition]]
          }
        }
      }
      release_edge $exceptions
    }
  }

  # Find the driving cell's delay and edge rate into each input pin's capacitance, as the level above
  # times them, with the input's wire lumped
  # The nets' loads replace their wires for good, so this comes after every measurement on the wires.
  set block [ord::get_db_block]
  set driven_inputs {}
  foreach port $view_inputs {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects [get_nets [$net getName]]]]} {
      continue
    }
    set net [get_nets [$net getName]]
    set_load -subtract_pin_load $pin_capacitance($name) $net
    set view_load_pin($name) [lindex [get_pins -of_objects $net] 0]
    lappend driven_inputs $port
  }
  set view_inputs $driven_inputs
  set_input_delay 0 -clock $view_clock $view_inputs
  foreach slew $view_driver_transitions {
    set_driving_cell -lib_cell $view_driver -input_transition_rise $slew -input_transition_fall $slew $view_inputs
    foreach port $view_inputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        foreach {kind bound} {setup max hold min} {
          lappend driver_delay($name,$kind,$transition) \
            [get_property $view_load_pin($name) arrival_${bound}_$transition]
          lappend driver_slew($name,$kind,$transition) [get_property $port slew_${bound}_$transition]
        }
      }
    }
  }
}

# Rewrite the view, group by group
set lines {}
set pin ""
set related ""
set type ""
set timing_depth -1
set depth 0
set added_arcs 0
set added_tables 0
set missing {}
set skip 0
foreach line [split $view_text \n] {
  if {$skip} {
    incr skip -1
    continue
  }
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent] && ![info exists template_written]} {
    lappend lines "${indent}lu_table_template(template_transition) \{"
    lappend lines "${indent}  variable_1 : constrained_pin_transition;"
    lappend lines "${indent}  index_1(\"[join $view_transitions {, }]\");"
    lappend lines "${indent}\}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set output_loads $view_loads
    if {$view_driver ne "" && [info exists pin_capacitance($pin)]} {
      set output_loads [lmap load $view_external_loads {format %.5f [expr {$pin_capacitance($pin) + $load}]}]
    }
  }
  if {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
    set timing_depth $depth
    set timing_indent $indent
    set related ""
    set type ""
    set table ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> type

  # Replace a scalar constraint by its table over the input's edge rate
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition]} {
    set key $pin,$related,$type,$transition
    set index $view_transitions
    if {![info exists constraint($key)]} {
      lappend missing "$type $transition constraint of $pin"
    } elseif {$view_driver eq ""} {
      set values $constraint($key)
    } else {
      # Take off the driving cell's delay into the pin, which the level above counts ahead of the constraint
      set kind [lindex [split $type _] 0]
      set index $driver_slew($pin,$kind,$transition)
      set sign [expr {$kind eq "setup" ? -1 : 1}]
      set values [lmap margin $constraint($key) delay $driver_delay($pin,$kind,$transition) {
        format %.5f [expr {$margin + $sign * $delay}]
      }]
      # Keep the points at least 1 ps of edge rate apart, because the kit's buffers give the same or a
      # slightly faster edge into a small load from a 10 ps input edge as from an ideal one, and points
      # closer than that would extrapolate steeply for other drivers
      set points {}
      foreach slew $index value $values {
        if {![llength $points] || $slew >= [lindex $points end-1] + 1.0} {
          lappend points [format %.5f $slew] $value
        }
      }
      set index [dict keys $points]
      set values [dict values $points]
      if {[llength $index] < 2} {
        error "$pin $type $transition: the driving cell gives one edge rate, $index ps, over every input edge rate"
      }
    }
    if {[info exists constraint($key)]} {
      if {[llength $values] != [llength $index]} {
        error "$pin $type $transition: [llength $values] constraint values for [llength $index] edge rates"
      }
      lappend lines "${indent}${transition}_constraint(template_transition) \{"
      lappend lines "${indent}  index_1(\"[join $index {, }]\");"
      lappend lines "${indent}  values(\"[join $values ,]\");"
      lappend lines "${indent}\}"
      incr added_tables
      set skip 2
      continue
    }
  }

  # Replace the late clock-to-output tables by those measured through the output's wire
  if {$view_driver ne "" && $type in {rising_edge falling_edge}} {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{} $line -> table
    if {$table ne "" && [regexp {^(\s*)(index_1|values)\(} $line -> indent field]} {
      set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set key $pin,$related,$type,$transition
      if {![info exists late_delay($key)]} {
        lappend missing "late $type arc of $pin"
      } elseif {$field eq "index_1"} {
        set line "${indent}index_1(\"[join $output_loads {,  }]\");"
      } else {
        set values [expr {[string match cell_* $table] ? $late_delay($key) : $late_slew($key)}]
        if {[llength $values] != [llength $output_loads]} {
          error "$pin $table: [llength $values] values for [llength $output_loads] loads"
        }
        set line "${indent}values(\"[join $values ,]\");"
        set table ""
      }
    }
  }
  lappend lines $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]

  # Follow the late clock-to-output group by the early one
  if {$timing_depth < 0 || $depth != $timing_depth} {
    continue
  }
  set timing_depth -1
  if {$type ni {rising_edge falling_edge}} {
    continue
  }
  set key $pin,$related,$type
  if {![info exists early_delay($key,rise)] || ![info exists early_delay($key,fall)]} {
    lappend missing "early $type arc of $pin"
    continue
  }
  set i $timing_indent
  lappend lines "${i}timing() \{"
  lappend lines "${i}  related_pin : \"$related\";"
  lappend lines "${i}  timing_type : $type;"
  lappend lines "${i}  sdf_cond : \"early\";"
  foreach {group values} [list cell_rise $early_delay($key,rise) rise_transition $early_slew($key,rise) \
      cell_fall $early_delay($key,fall) fall_transition $early_slew($key,fall)] {
    if {[llength $values] != [llength $output_loads]} {
      error "$pin $group: [llength $values] values for [llength $output_loads] loads"
    }
    lappend lines "${i}  $group\(template_1) \{"
    lappend lines "${i}    index_1(\"[join $output_loads {,  }]\");"
    lappend lines "${i}    values(\"[join $values ,]\");"
    lappend lines "${i}  \}"
  }
  lappend lines "${i}\}"
  incr added_arcs
}
if {!$added_arcs || !$added_tables} {
  error "added $added_arcs early arcs and $added_tables constraint tables to $view_file"
}
if {[llength $missing]} {
  error "no measurement for [llength $missing] groups of $view_file, first the [lindex $missing 0]"
}
set file [open $view_file.tmp w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $view_file.tmp $view_file
puts "Added $added_arcs early clock-to-output arcs and $added_tables constraint tables to $view_file"
