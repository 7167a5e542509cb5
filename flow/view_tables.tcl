# Early clock-to-output and edge-rate tables of a timing view

# write_timing_model gives each output one clock-to-output table, with the late arrival, and each input
# a scalar setup and hold from an ideal edge. The tile's early clock-to-output is 24 to 34 ps less than its
# late one at SS, so a level above that reads the written view alone sees hold optimistically. This adds a
# second rising_edge group with the early arrival to every output, and replaces each scalar setup and hold
# by a table over the input's edge rate. OpenSTA keeps only the last of two groups with the same pins and
# type unless their conditions differ, so the early group has an sdf_cond of its own. Both arcs are then
# timed, the late one setting max and the early one min arrivals.

set view_file $build/${design}_$corner.lib
set view_clock [get_clocks $::env(CLOCK_PORT)]
set view_period $::env(CLOCK_PERIOD_PS)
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

# Time every data port against the clock port
set view_inputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] \
  $::env(CLOCK_PORT)]]
set view_outputs [all_outputs]
set_input_delay 0 -clock $view_clock $view_inputs
set_output_delay 0 -clock $view_clock $view_outputs

# Refuse a path from an input straight to an output, because the ports' slacks would then mix it in
if {[llength [find_timing_paths -from $view_inputs -to $view_outputs -path_delay min_max]]} {
  error "$design has a path from an input straight to an output"
}

# Return a port's worst slack of the given kind in the session's unit (ps), or nothing where no path is timed
proc view_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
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
      lappend early_delay($name,$transition) [format %.5f $arrival]
      lappend early_slew($name,$transition) [format %.5f $slew]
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
        lappend constraint($name,setup_rising,$transition) [format %.5f [expr {$view_period - $setup}]]
      }
      if {$hold ne ""} {
        lappend constraint($name,hold_rising,$transition) [format %.5f [expr {-$hold}]]
      }
    }
  }
}
set_input_transition 0 $view_inputs

# Rewrite the view, group by group
set lines {}
set pin ""
set type ""
set timing_depth -1
set depth 0
set added_arcs 0
set added_tables 0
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
    set type ""
  }
  regexp {timing_type : (\w+);} $line -> type

  # Replace a scalar constraint by its table over the input's edge rate
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition] && \
      [info exists constraint($pin,$type,$transition)]} {
    set values $constraint($pin,$type,$transition)
    if {[llength $values] != [llength $view_transitions]} {
      error "$pin $type $transition: [llength $values] constraint values for [llength $view_transitions] edge rates"
    }
    lappend lines "${indent}${transition}_constraint(template_transition) \{"
    lappend lines "${indent}  index_1(\"[join $view_transitions {, }]\");"
    lappend lines "${indent}  values(\"[join $values ,]\");"
    lappend lines "${indent}\}"
    incr added_tables
    set skip 2
    continue
  }
  lappend lines $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]

  # Follow the late clock-to-output group by the early one
  if {$timing_depth >= 0 && $depth == $timing_depth} {
    set timing_depth -1
    if {$type eq "rising_edge" && [info exists early_delay($pin,rise)] && [info exists early_delay($pin,fall)]} {
      set i $timing_indent
      lappend lines "${i}timing() \{"
      lappend lines "${i}  related_pin : \"$::env(CLOCK_PORT)\";"
      lappend lines "${i}  timing_type : rising_edge;"
      lappend lines "${i}  sdf_cond : \"early\";"
      foreach {group values} [list cell_rise $early_delay($pin,rise) rise_transition $early_slew($pin,rise) \
          cell_fall $early_delay($pin,fall) fall_transition $early_slew($pin,fall)] {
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
  }
}
if {!$added_arcs || !$added_tables} {
  error "added $added_arcs early arcs and $added_tables constraint tables to $view_file"
}
set file [open $view_file.tmp w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $view_file.tmp $view_file
puts "Added $added_arcs early clock-to-output arcs and $added_tables constraint tables to $view_file"
