# Top level timing repair at one corner

set build $::env(BUILD)
set corner $::env(REPAIR_CORNER)
set step $::env(REPAIR_STEP)
set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212

# Load one corner only
# With both corners in one session, axil_clk takes the fast corner's latency up to its gate at the slow
# corner too (442 against 652 ps at the AXI4-Lite reset synchronizer after the tree), so paths between
# clk and axil_clk would be repaired against the wrong clock.
define_corners $corner
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty -corner $corner $lib
}
read_db $build/$::env(REPAIR_INPUT).odb
set block [ord::get_db_block]
foreach cell $::env(DONT_USE_CELLS) {
  if {![string match SDF* $cell]} {
    set_dont_use [get_lib_cells -quiet $cell]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# Choose the ECO's parasitics and note the nets and cells, ahead of its first change
if {$step eq "prepare"} {
  source $::env(FLOW)/eco_procs.tcl
  # The clock round's own extraction, where it has run, else one of the input
  # The ECO reads no file of a later stage, so that a sign-off of its result does not make it run again.
  if {[info exists ::env(REPAIR_SPEF)] && $::env(REPAIR_SPEF) ne ""} {
    set spef $::env(REPAIR_SPEF)
  } else {
    set input $::env(REPAIR_INPUT)
    exec env EXTRACT_STAGE=$input openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      $::env(FLOW)/extract_stage.tcl >& $build/logs/extract_$input.log
    set spef $build/$input.spef
  }
  set file [open $build/$::env(REPAIR_OUTPUT)_parasitics.txt w]
  puts $file [dict create SS $spef FF $spef]
  close $file

  set file [open $build/$::env(REPAIR_OUTPUT)_before.tcl w]
  puts $file [list set before [net_pins]]
  lassign [cell_state] masters placed
  puts $file [list set masters $masters]
  puts $file [list set placed $placed]
  close $file
  remove_fillers
  write_db $build/$::env(REPAIR_OUTPUT).odb
  exit
}

# Read extracted wires where the ECO has chosen them, else estimate from the placement
if {$::env(REPAIR_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  set file [open $::env(REPAIR_PARASITICS)]
  set files [read $file]
  close $file
  puts "Reading parasitics [dict get $files $corner]"
  read_spef [dict get $files $corner]
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# Delay the leaf nets of the divided clocks' registers clocked well ahead of the core clock's mean
# The registers directly below the divider's gate (the AXI4-Lite reset synchronizer) come out of the tree
# ahead of the mean, and an input budgeted from the mean then misses setup.
proc balance_early_divided_leaves {lead_ps buffer rounds} {
  global block
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name core_pins means
    set mean [dict get $means SS]
    set groups {}
    foreach clock $::env(DIVIDED_CLOCKS) {
      lassign [::clock_arrival::measure $clock] divided pins divided_means
      dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        dict lappend groups [[$iterm getNet] getName] [list [sta::get_full_name $pin] [dict get $corners SS]]
      }
    }
    set inserted 0
    dict for {net_name members} $groups {
      set total 0.0
      foreach member $members {
        set total [expr {$total + [lindex $member 1]}]
      }
      if {1e12 * ($mean - $total / [llength $members]) < $lead_ps} {
        continue
      }
      set net [$block findNet $net_name]
      if {[$net getFirstOutput] eq "NULL"} {
        continue
      }
      set early {}
      foreach member $members {
        lappend early [get_pins [lindex $member 0]]
      }
      incr inserted
      insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $early \
        -buffer_name clkdivided_${round}_$inserted -net_name clkdivided_net_${round}_$inserted
    }
    puts [format "Divided leaf balance round %d: mean %.1f ps at SS, %d leaf nets delayed" $round [expr {1e12 * $mean}] $inserted]
    if {!$inserted} {
      break
    }
    detailed_placement
    if {$::env(REPAIR_PARASITICS) eq "placement"} {
      estimate_parasitics -placement
    }
  }

  # Tie the new buffers to the supplies, which global_connect skips once they are dont_touch, and keep
  # timing repair off them, since they set the balance
  global_connect
  foreach inst [$block getInsts] {
    if {[string match clkdivided* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Size up the cells that drive a net over the slew limit on the extracted wires
# repair_design times a changed net on estimated wires only (EST-0027 with a SPEF read), and on the
# preview's extracted wires it reported 6 nets repaired with no cell changed, leaving 12 pins over the
# limit (runs, "Top clock balance on routed wires"). A driver sized here keeps its net's extracted wire,
# on which the new size is timed. A net fed by an input port has no driver to size and is only counted.
proc size_slew_drivers {rounds} {
  set corner $::env(REPAIR_CORNER)
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    set port_fed {}
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend port_fed $name
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        lappend port_fed $name
        continue
      }
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
    set sized 0
    # The database instance comes from the timing cell, because a name with brackets finds none by name
    dict for {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch]} {
        puts "Slew round $round: $name is dont_touch, left"
        continue
      }
      set master [[$inst getMaster] getName]
      set bigger [next_drive $master]
      if {$bigger eq ""} {
        puts "Slew round $round: $name has no larger size than $master"
        continue
      }
      replace_cell $cell $bigger
      puts "Slew round $round: $name sized from $master to $bigger"
      incr sized
    }
    puts "Slew round $round at $corner: [dict size $drivers] drivers, $sized sized, [llength $port_fed] pins fed by ports: $port_fed"
    if {!$sized} {
      break
    }
  }
}

# The next larger drive of a cell's family and Vt among the cells in use, or nothing
# Scan flops count as in use, because the flow places them itself.
proc next_drive {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_.*)$} $master -> family drive flavour suffix]} {
    return {}
  }
  set best {}
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${family}*${suffix}] {
    set name [get_name $cell]
    if {![regexp "^${family}(\[0-9\]+)f?${suffix}\$" $name -> size]} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {![string match SDF* $pattern] && [string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded && $size > $drive && $size < $best_drive} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# Repair
switch $step {
  measure {
    source $::env(FLOW)/top_eco_balance.tcl
    set file [open $::env(BUILD)/6_5_eco_clock_$corner.txt w]
    puts $file [clock_state]
    close $file
  }
  clock {
    if {$corner ne "SS"} {
      error "the clock is balanced in the SS session, from the FF state measured before"
    }
    source $::env(FLOW)/top_eco_balance.tcl
    set inserted [balance_clock $::env(ECO_CLOCK_MAX_CELLS)]
    set file [open $::env(BUILD)/6_5_eco_clock_cells.txt w]
    puts $file $inserted
    close $file
  }
  balance {
    if {$corner ne "SS"} {
      error "the divided clocks are balanced at SS"
    }
    balance_early_divided_leaves $::env(LEAF_LEAD_PS) $::env(LEAF_DELAY_BUFFER) 14
  }
  design {
    if {[info exists ::env(REPAIR_MAX_WIRE_UM)]} {
      repair_design -max_wire_length $::env(REPAIR_MAX_WIRE_UM)
    } else {
      repair_design
    }
  }
  slew {
    size_slew_drivers 4
  }
  hold {
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) -repair_tns 100 -verbose
  }
  setup {
    set options [expr {[info exists ::env(REPAIR_SETUP_OPTIONS)] ? $::env(REPAIR_SETUP_OPTIONS) : {}}]
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -repair_tns 100 -verbose {*}$options
  }
  report {
  }
  default {
    error "unknown repair step $step"
  }
}

# Summarize, and save the repair or write the report
set mode [file rootname [file tail $::env(REPAIR_SDC)]]
puts [format "REPAIR %s %s %s: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing" \
  $step $corner $mode [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] [sta::endpoint_violation_count max] \
  [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}] [sta::endpoint_violation_count min]]
if {$step eq "measure"} {
} elseif {$step eq "report"} {
  set file $::env(REPAIR_REPORT)
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 3 > $file
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
} else {
  write_db $build/$::env(REPAIR_OUTPUT).odb
}
