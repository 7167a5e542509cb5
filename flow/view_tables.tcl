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

# Read the load index of the written clock-to-output tables
set file [open $view_file]
set view_text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
    $view_text -> load_index]} {
  error "no load template in $view_file"
}
set view_loads [lmap value [split $load_index ,] {string trim $value}]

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

# Measure each clock edge in turn, with every data port timed against it
# A port's slack is its worst over every clock edge that its paths meet, so while one edge is measured the
# paths to and from the other clocks and the other edge of the same clock are set false.
foreach view_edge $view_edges {
  lassign $view_edge clock_port edge
  lassign [dict get $view_clocks $clock_port] clock_name period
  set clock [get_clocks $clock_name]
  set reference [expr {$edge eq "falling" ? "-clock_fall" : ""}]
  set_input_delay 0 -clock $clock {*}$reference $view_inputs
  set_output_delay 0 -clock $clock {*}$reference $view_outputs
  puts "Measuring $view_file at the $edge edge of $clock_port"

  # Set the other clock edges' paths false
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

  # Measure the early clock-to-output and its edge rate at each load of the index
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

  # Measure setup and hold at each input edge rate, as the margin before and after the clock port's edge
  foreach slew $view_transitions {
    set_input_transition $slew $view_inputs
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
  set_input_transition 0 $view_inputs

  # Clear the edge's delays and exceptions
  foreach arguments $exceptions {
    unset_path_exceptions {*}$arguments
  }
  unset_input_delay $view_inputs
  unset_output_delay $view_outputs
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
  }
  if {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
    set timing_depth $depth
    set timing_indent $indent
    set related ""
    set type ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> type

  # Replace a scalar constraint by its table over the input's edge rate
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition]} {
    set key $pin,$related,$type,$transition
    if {![info exists constraint($key)]} {
      lappend missing "$type $transition constraint of $pin"
    } elseif {[llength $constraint($key)] != [llength $view_transitions]} {
      error "$pin $type $transition: [llength $constraint($key)] constraint values for [llength $view_transitions] edge rates"
    } else {
      lappend lines "${indent}${transition}_constraint(template_transition) \{"
      lappend lines "${indent}  index_1(\"[join $view_transitions {, }]\");"
      lappend lines "${indent}  values(\"[join $constraint($key) ,]\");"
      lappend lines "${indent}\}"
      incr added_tables
      set skip 2
      continue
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
    if {[llength $values] != [llength $view_loads]} {
      error "$pin $group: [llength $values] values for [llength $view_loads] loads"
    }
    lappend lines "${i}  $group\(template_1) \{"
    lappend lines "${i}    index_1(\"[join $view_loads {,  }]\");"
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
