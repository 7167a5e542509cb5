# Top level trim of the input ports' paths on the routed post-route round, one corner and mode a session

# Time the routed round on its own extraction as a report of top_repair_corner.tcl, then list, try or make
# the trim's changes in the same session
# The post-route round times its changes on the wires extracted before them, and a net whose load changed
# keeps a wire that no longer ends at its pins: on the build of b894c6e the round read the input port
# s_axil_aresetn 7.5 ps faster than the routed result, and sign-off missed setup by 9.2 ps where the round
# had left 2.5 ps. Here every change is a size on the extracted wires of the routed round, which the same
# wires time as sign-off does, and each is judged at both corners and in every mode from sessions of its own.
set ::env(REPAIR_STEP) report
source $::env(FLOW)/top_repair_corner.tcl

set corner $::env(REPAIR_CORNER)
set mode [file rootname [file tail $::env(REPAIR_SDC)]]
set candidates_file $build/$::env(REPAIR_OUTPUT)_candidates.txt
set plan_file $build/$::env(REPAIR_OUTPUT)_plan.txt

# The timing cell of an instance, by its database object, since a name with brackets finds none by name
proc cell_of {name} {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "trim: no timing cell $name"
  }
  return $cell
}

# Resize an instance, dont_touch or not, and keep its dont_touch
proc resize {name master} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim: no cell $name to size"
  }
  if {[get_lib_cells -quiet */$master] eq ""} {
    error "trim: no library cell $master for $name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [cell_of $name] [get_lib_cells */$master]
  $inst setDoNotTouch $kept
  if {[[$inst getMaster] getName] ne $master} {
    error "trim: $name is [[$inst getMaster] getName], not $master"
  }
}

# Setup and hold of the paths from an input port to one data pin, in ps, or "none" where the mode times no
# such path; then the session's worst setup and hold, and its count of slew and load violations
proc measure {port_name pin_name} {
  set port [get_ports $port_name]
  set pin [get_pins $pin_name]
  set values {}
  foreach kind {max min} {
    set path [lindex [find_timing_paths -from $port -to $pin -path_delay $kind] 0]
    lappend values [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
  }
  lappend values [format %.2f [expr {1e12 * [sta::worst_slack_scene $::corner max]}]] \
    [format %.2f [expr {1e12 * [sta::worst_slack_scene $::corner min]}]] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return $values
}

# Apply the changes chosen so far
set plan {}
if {[file exists $plan_file]} {
  set file [open $plan_file]
  set plan [split [string trim [read $file]] "\n"]
  close $file
}
foreach change $plan {
  if {$change eq ""} {
    continue
  }
  lassign $change name master
  resize $name $master
}
puts "TRIM $corner $mode: [llength $plan] changes applied"

switch $::env(TRIM_SESSION) {
  list {
    # Every input port whose worst path misses the trim's setup margin at this corner and ends on a flop's
    # data pin, with the cells whose size may move it: the buffers on that path, the flop's other Vt, and
    # the chain of buffers that clocks the flop and at most PORT_CLOCK_FANOUT - 1 others
    set file [open $candidates_file w]
    set listed 0
    # The reclocked input is listed whatever its setup, so that its hold in shift is judged too
    set always [expr {[info exists ::env(WINDOW_PORT)] ? $::env(WINDOW_PORT) : ""}]
    foreach port [get_ports -quiet * -filter "direction == input"] {
      set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
      if {$path eq "" || ([get_property $path slack] >= $::env(TRIM_SETUP_MARGIN_PS)
          && [get_full_name $port] ne $always)} {
        continue
      }
      set data_pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {[$data_pin is_top_level_port]} {
        puts "TRIM list: [get_full_name $port] ends at [get_full_name $data_pin], an output, left"
        continue
      }
      set register [get_cells -of_objects $data_pin]

      # A clock gate's enable has only its path's buffers sized, since its clock serves every register behind it
      if {[get_property $data_pin lib_pin_name] eq "ENA"} {
        set cells {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
          }
          set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
          if {[string match BUF* $master]} {
            lappend cells [list [get_full_name [get_cells -of_objects $pin]] $master $::env(PORT_DATA_CELLS)]
          }
        }
        puts $file [list [get_full_name $port] [get_full_name $data_pin] $cells]
        puts [format "TRIM list: %s into %s, setup %.2f ps, %d cells to size" [get_full_name $port] \
          [get_full_name $data_pin] $slack [llength $cells]]
        incr listed
        continue
      }
      if {[get_property $data_pin lib_pin_name] ne "D"} {
        puts "TRIM list: [get_full_name $port] ends at [get_full_name $data_pin], no flop's data pin, left"
        continue
      }
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_name [get_lib_cells -of_objects $cell]]
        if {[string match BUF* $master]} {
          lappend cells [list [get_full_name $cell] $master $::env(PORT_DATA_CELLS)]
        }
      }
      set master [get_name [get_lib_cells -of_objects $register]]
      set twins [lsort -unique [list [string map {_ASAP7_75t_R _ASAP7_75t_L} $master] \
        [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]]
      set twins [lmap twin $twins {expr {$twin ne $master && [get_lib_cells -quiet */$twin] ne "" ? $twin : [continue]}}]
      if {[llength $twins]} {
        lappend cells [list [get_full_name $register] $master $twins]
      }
      set clock_pin [lmap pin [get_pins -of_objects $register] {
        expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]}
      }]
      if {[llength $clock_pin] == 1} {
        set iterm [sta::sta_to_db_pin $clock_pin]
        set limit $::env(PORT_CLOCK_FANOUT)
        while {1} {
          set net [$iterm getNet]
          set driver [$net getFirstOutput]
          set loads [lmap i [$net getITerms] {expr {[$i getIoType] eq "INPUT" ? $i : [continue]}}]
          if {$driver eq "NULL" || [llength $loads] > $limit
              || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          set inst [$driver getInst]
          lappend cells [list [$inst getName] [[$inst getMaster] getName] $::env(PORT_DATA_CELLS)]
          set iterm [$inst findITerm A]
          set limit 1
        }
      }
      puts $file [list [get_full_name $port] [get_full_name $data_pin] $cells]
      puts [format "TRIM list: %s into %s, setup %.2f ps, %d cells to size" [get_full_name $port] \
        [get_full_name $data_pin] $slack [llength $cells]]
      incr listed
    }
    close $file
    puts "TRIM list: $listed ports"
  }
  trial {
    # Each size alone, undone after it is timed
    set file [open $candidates_file]
    set entries [split [string trim [read $file]] "\n"]
    close $file
    foreach entry $entries {
      if {$entry eq ""} {
        continue
      }
      lassign $entry port_name pin_name cells
      puts "TRIM trial $port_name $pin_name current current [measure $port_name $pin_name]"
      foreach item $cells {
        lassign $item name was masters
        set now [[[ord::get_db_block] findInst $name] getMaster]
        set now [$now getName]
        foreach master $masters {
          if {$master eq $now} {
            continue
          }
          resize $name $master
          puts "TRIM trial $port_name $pin_name $name $master [measure $port_name $pin_name]"
          resize $name $now
        }
      }
    }
  }
  apply {
    write_db $build/$::env(REPAIR_OUTPUT).odb
    puts "TRIM apply: wrote $build/$::env(REPAIR_OUTPUT).odb"
  }
  default {
    error "TRIM_SESSION is $::env(TRIM_SESSION), not list, trial or apply"
  }
}
