# Top level post-route round: the clocks of the registers at port paths, at SS

# Time the routed round as a report of top_repair_corner.tcl, then move the clocks in the same session
set ::env(REPAIR_STEP) report
source $::env(FLOW)/top_repair_corner.tcl

# Move the clocks of the registers at port paths that miss setup at SS, within the port skew limit
# A port's budget counts from the unit's mean clock arrival, and the ECO's clock round brings every leaf
# group of the top up to its latest one. A register that launches an output then arrives after the mean,
# behind delay cells that serve it alone, and a register that captures an input can sit where its setup
# and hold at SS are unequal. The first loses delay cells of its own, nearest it first, until the miss
# and PORT_MARGIN_PS are covered or it would lead the mean by more than PORT_LEAD_LIMIT_PS. The second
# takes its LVT twin where that widens its window, and its path's hold buffers the sizes that make the
# lesser of its setup and hold largest; the hold repairs that follow keep hold at both corners. A delay cell
# ahead of the capture clock was tried and costs window, since its own delay is derated too. Cells are only
# resized or removed here: a database written after cells were made, bypassed or destroyed in the same
# session stopped the next session's hold repair (signal 11 in dbInst::create).
proc port_register_clocks {} {
  global block
  set corner $::env(REPAIR_CORNER)
  lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name pins means
  set mean [expr {1e12 * [dict get $means $corner]}]
  puts [format "Port registers: mean arrival %.1f ps at %s" $mean $corner]
  set arrival_of {pin {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $found]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    expr {1e12 * [lindex [dict values [lindex [dict values $found] 0]] 0]}
  }}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set end [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$end eq "" || [get_property $end slack] >= 0} {
      continue
    }
    set data_pin [get_property $end endpoint]
    # Only a flop's data input: a clock gate's enable is left to the sizing, since a delay ahead of its clock
    # pin would delay every register behind it
    if {[$data_pin is_top_level_port] || [get_property $data_pin lib_pin_name] ne "D"
        || [string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $data_pin]]]]} {
      continue
    }
    set register [get_cells -of_objects $data_pin]
    set clock_pin [lmap pin [get_pins -of_objects $register] {
      expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]}
    }]
    if {[llength $clock_pin] != 1} {
      puts "Port registers: [get_full_name $register] has no single clock pin, left"
      continue
    }
    set measure {{port data_pin} {
      set setup [get_property [lindex [find_timing_paths -from $port -to $data_pin -path_delay max] 0] slack]
      set hold [get_property [lindex [find_timing_paths -from $port -to $data_pin -path_delay min] 0] slack]
      list $setup $hold
    }}
    lassign [apply $measure $port $data_pin] setup hold
    set best_min [expr {min($setup, $hold)}]
    # The register's other Vt where it widens the window: the synchronizer's first flop as LVT takes 5.3 ps
    # off its setup and hold together
    set master [get_name [get_lib_cells -of_objects $register]]
    set other [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
    if {$other ne $master && [get_lib_cells -quiet */$other] ne ""} {
      replace_cell $register $other
      lassign [apply $measure $port $data_pin] s h
      if {$s + $h > $setup + $hold + 0.5} {
        lappend ::port_plan [list size [get_full_name $register] $other]
        puts [format "Port registers: %s as %s: setup %.1f ps, hold %.1f ps" [get_full_name $register] $other $s $h]
        set setup $s
        set hold $h
      } else {
        replace_cell $register $master
      }
    }
    # Then the hold buffers on the input's path, each sized or swapped to the cell of PORT_DATA_CELLS that
    # makes the lesser of setup and hold largest, one at a time, until none gains
    set buffers {}
    foreach point [get_property [lindex [find_timing_paths -from $port -to $data_pin -path_delay max] 0] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set cell [get_cells -of_objects $pin]
        if {[string match hold* [get_full_name $cell]]} {
          lappend buffers $cell
        }
      }
    }
    # The buffer that drives the flop's clock pin may be resized too, to move the capture by a few ps where
    # it drives no more than PORT_CLOCK_FANOUT pins; it is never removed
    set clock_cells {}
    set leaf [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
    if {$leaf ne "NULL" && [string match BUF* [[[$leaf getInst] getMaster] getName]]
        && [llength [[$leaf getNet] getITerms]] <= $::env(PORT_CLOCK_FANOUT) + 1} {
      set clock_cells [list [get_cells [[$leaf getInst] getName]]]
      [$leaf getInst] setDoNotTouch 0
    }
    # Hold at FF is estimated from the hold at FF that the FF session measured before the trials, less
    # PORT_FF_RATIO times what the trials take off the hold at SS; a change must leave it at least
    # PORT_FF_HOLD_PS. Without it, the round's hold repair at FF put a buffer back and setup at SS fell to -13.7 ps.
    set port_name [get_full_name $port]
    if {![dict exists $::ff_hold $port_name]} {
      error "port registers: no hold at FF measured for $port_name"
    }
    set ff_start [dict get $::ff_hold $port_name]
    set hold_start $hold
    set ff_of {{h} {
      upvar ff_start ff_start hold_start hold_start
      expr {$ff_start - $::env(PORT_FF_RATIO) * ($hold_start - $h)}
    }}
    puts [format "Port registers: %s hold at FF %.1f ps before the trials" $port_name $ff_start]
    # A buffer may also go, where its delay on the two paths says that the lesser of setup and hold grows;
    # a removal cannot be tried and undone, so it is judged by those delays and then timed
    set delay_on {{cell kind} {
      upvar port port data_pin data_pin
      set points [get_property [lindex [find_timing_paths -from $port -to $data_pin -path_delay $kind] 0] points]
      set times {}
      foreach point $points {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $cell]} {
          lappend times [get_property $point arrival]
        }
      }
      expr {[llength $times] == 2 ? [lindex $times 1] - [lindex $times 0] : 0.0}
    }}
    for {set round 1} {$round <= 12} {incr round} {
      set current [expr {min($setup, $hold)}]
      set choice {}
      foreach cell [expr {$::removals ? {} : $buffers}] {
        set s [expr {$setup + [apply $delay_on $cell max]}]
        set h [expr {$hold - [apply $delay_on $cell min]}]
        if {min($s, $h) > $current + 0.3 && [apply $ff_of $h] >= $::env(PORT_FF_HOLD_PS)} {
          set current [expr {min($s, $h)}]
          set choice [list $cell remove $s $h]
        }
      }
      foreach cell [concat $buffers $clock_cells] {
        set master [get_name [get_lib_cells -of_objects $cell]]
        foreach candidate $::env(PORT_DATA_CELLS) {
          if {$candidate eq $master} {
            continue
          }
          replace_cell $cell $candidate
          lassign [apply $measure $port $data_pin] s h
          if {min($s, $h) > $current + 0.3 && [apply $ff_of $h] >= $::env(PORT_FF_HOLD_PS)} {
            set current [expr {min($s, $h)}]
            set choice [list $cell $candidate $s $h]
          }
          replace_cell $cell $master
        }
      }
      if {![llength $choice]} {
        break
      }
      lassign $choice cell candidate setup hold
      set name [get_full_name $cell]
      if {$candidate eq "remove"} {
        # The cell's timing object goes with it, so the list drops it before the removal
        set buffers [lmap other $buffers {expr {$other eq $cell ? [continue] : $other}}]
        [sta::sta_to_db_inst $cell] setDoNotTouch 0
        remove_buffers $cell
        incr ::removals
        if {[$block findInst $name] ne "NULL"} {
          error "port registers: $name was not taken out"
        }
        lassign [apply $measure $port $data_pin] setup hold
        lappend ::port_plan [list remove $name]
        puts [format "Port registers: %s taken out: setup %.1f ps, hold %.1f ps" $name $setup $hold]
      } else {
        replace_cell $cell $candidate
        lappend ::port_plan [list size $name $candidate]
        puts [format "Port registers: %s as %s: setup %.1f ps, hold %.1f ps" $name $candidate $setup $hold]
      }
    }
    puts [format "Port registers: %s captures %s: setup %.1f ps, hold %.1f ps, hold at FF about %.1f ps" \
      [get_full_name $register] [get_full_name $port] $setup $hold [apply $ff_of $hold]]
  }

  foreach port [get_ports -quiet * -filter "direction == output"] {
    set end [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
    if {$end eq "" || [get_property $end slack] >= 0} {
      continue
    }
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set clock_pin [lmap pin [get_pins -of_objects [get_cells -of_objects $start]] {
      expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]}
    }]
    if {[llength $clock_pin] != 1} {
      puts "Port registers: [get_full_name $start] starts at no single clock pin, left"
      continue
    }
    set register [get_full_name [get_cells -of_objects $clock_pin]]
    set arrival [apply $arrival_of $clock_pin]
    # The delay cells that serve this register alone, nearest it first
    set chain {}
    set iterm [sta::sta_to_db_pin $clock_pin]
    while {1} {
      set net [$iterm getNet]
      set loads [lmap i [$net getITerms] {expr {[$i getIoType] eq "INPUT" ? $i : [continue]}}]
      set driver [$net getFirstOutput]
      if {[llength $loads] != 1 || $driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^clk(eco_leaf|delay|gate_delay)_} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      lappend chain $inst
      set iterm [$inst findITerm A]
    }
    # The delay cells are sized to PORT_FAST_CELL rather than removed, nearest the register first: a database
    # with two cells removed stopped the next session's first new cell (signal 11 in dbInst::create)
    set need [expr {-$slack + $::env(PORT_MARGIN_PS)}]
    set sized {}
    set fast $::env(PORT_FAST_CELL)
    foreach inst $chain {
      set after [get_property [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0] slack]
      if {$after - $slack >= $need} {
        break
      }
      set cell [get_cells [$inst getName]]
      set master [[$inst getMaster] getName]
      if {$master eq $fast} {
        continue
      }
      $inst setDoNotTouch 0
      replace_cell $cell $fast
      set moved [expr {$arrival - [apply $arrival_of $clock_pin]}]
      if {$arrival - $moved < $mean - $::env(PORT_LEAD_LIMIT_PS)} {
        replace_cell $cell $master
        $inst setDoNotTouch 1
        break
      }
      $inst setDoNotTouch 1
      lappend sized [$inst getName]
      lappend ::port_plan [list size [$inst getName] $fast]
    }
    set after [get_property [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0] slack]
    puts [format "Port registers: %s launches %s at %+.1f ps from the mean, %.1f ps short: %d delay cells as %s (%s), %.1f ps earlier, slack %.1f ps" \
      $register [get_full_name $port] [expr {$arrival - $mean}] [expr {-$slack}] [llength $sized] $fast [join $sized { }] \
      [expr {$arrival - [apply $arrival_of $clock_pin]}] $after]
  }

  global_connect
}

# The trials run in one session and write only the list of their changes; a second session makes those
# changes and writes the database. A database written by the session of the trials, whose cells had been
# resized back and forth and some removed, stopped the next session's hold repair at its first new cell
# (signal 11 in dbInst::create), where each of its changes alone did not.
set plan_file $build/$::env(REPAIR_OUTPUT)_ports.txt
set ff_file $build/$::env(REPAIR_OUTPUT)_ports_ff.txt
if {$::env(PORT_SESSION) eq "ff"} {
  # Hold at FF from each input port to the flops' D pins it reaches, worst path
  set file [open $ff_file w]
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set end [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if {$end ne ""} {
      puts $file [list [get_full_name $port] [get_property $end slack]]
    }
  }
  close $file
  puts "Port registers: hold at FF written"
  exit
}
if {$::env(PORT_SESSION) eq "plan"} {
  set ::ff_hold {}
  set file [open $ff_file]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set ::ff_hold [lindex $line 0] [lindex $line 1]
  }
  close $file
  set ::port_plan {}
  # One removal in all: a database with two cells removed stopped the next session's first new cell
  set ::removals 0
  port_register_clocks
  set file [open $plan_file w]
  foreach change $::port_plan {
    puts $file $change
  }
  close $file
  puts "Port registers: [llength $::port_plan] changes planned"
  file delete $build/$::env(REPAIR_OUTPUT)_ports_done.txt
  exit
}
if {$::env(PORT_SESSION) ne "apply"} {
  error "PORT_SESSION is $::env(PORT_SESSION), not plan or apply"
}
# Each apply session makes the changes after those already made, up to and including one removal: a
# database written after two removals in one session stopped the next session's first new cell (signal
# 11 in dbInst::create), where one removal a session did not
set file [open $plan_file]
set changes [split [string trim [read $file]] "\n"]
close $file
set done_file $build/$::env(REPAIR_OUTPUT)_ports_done.txt
set done [expr {[file exists $done_file] ? [string trim [exec cat $done_file]] : 0}]
set index 0
foreach change $changes {
  incr index
  if {$index <= $done} {
    continue
  }
  lassign $change action name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port registers: no cell $name to $action"
  }
  set cell [lmap c [get_cells -quiet *] {expr {[sta::sta_to_db_inst $c] eq $inst ? $c : [continue]}}]
  if {[llength $cell] != 1} {
    error "port registers: no timing cell for $name"
  }
  if {$action eq "size"} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $master
    $inst setDoNotTouch $kept
  } elseif {$action eq "remove"} {
    # The cell's load is connected anew, which a dont_touch load refuses
    set kept {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$load isDoNotTouch]} {
        lappend kept $load
        $load setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    remove_buffers $cell
    if {[$block findInst $name] ne "NULL"} {
      error "port registers: $name was not taken out"
    }
    foreach load $kept {
      $load setDoNotTouch 1
    }
  } else {
    error "port registers: unknown change $change"
  }
  puts "Port registers: applied $change"
  set done $index
  if {$action eq "remove"} {
    break
  }
}
set file [open $done_file w]
puts $file $done
close $file
puts "Port registers: $done of [llength $changes] changes made"
global_connect
puts [format "REPAIR ports SS func: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing" \
  [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd SS max]}] \
  [sta::endpoint_violation_count max] [expr {1e12 * [sta::worst_slack_scene SS min]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd SS min]}] [sta::endpoint_violation_count min]]
write_db $build/$::env(REPAIR_OUTPUT).odb
