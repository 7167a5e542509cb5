# Top level post-route sizing at SS

# Time the routed round as a report of top_repair_corner.tcl, then size in the same session
# repair_timing stopped OpenROAD on the routed ECO (signal 11 in the global router's database callback, at its
# first resize or buffer removal), while replace_cell in the same state did not. A cell sized here keeps its
# net's extracted wire, on which the new size is timed.
set ::env(REPAIR_STEP) report
source $::env(FLOW)/top_repair_corner.tcl

# Size up the slowest stage of each path that misses setup, keeping a new size only where its path gains,
# and the next-slowest where it does not
# A stage runs from a cell's input on the path to the next cell's input, so it counts the cell and its wire.
# A larger cell also loads its driver more: sizing the hold buffers behind s_axil_aresetn slowed that input
# from -36.6 to -65.7 ps, so each size is timed at its endpoint, and undone where that slack fell.
proc slowest_stage {path tried} {
  set points [get_property $path points]
  set best {}
  set best_delay 0.0
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
        || [get_full_name $cell] in $tried || [next_drive [[$inst getMaster] getName]] eq ""} {
      continue
    }
    set next [get_property [lindex $points [expr {$index + 1}]] arrival]
    set stage [expr {$next - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {$stage > $best_delay} {
      set best $cell
      set best_delay $stage
    }
  }
  return $best
}

proc size_slowest_stages {rounds margin_ps stages_per_path} {
  set tried {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # Take the endpoints by name, because a path found before a change is not valid after it
    set names [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin_ps] {get_full_name [get_property $path endpoint]}]
    set kept 0
    foreach name $names {
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq ""} {
        set endpoint [get_ports $name]
      }
      set before [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
      if {$before >= $margin_ps} {
        continue
      }
      # Where one size up makes a stage slower (a larger input loading its driver's long wire), try the
      # next-slowest stage of the same path, up to STAGES_PER_PATH stages a round
      for {set attempt 1} {$attempt <= $stages_per_path} {incr attempt} {
        set cell [slowest_stage [lindex [find_timing_paths -to $endpoint -path_delay max] 0] $tried]
        if {$cell eq ""} {
          break
        }
        set cell_name [get_full_name $cell]
        lappend tried $cell_name
        set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
        set bigger [next_drive $master]
        replace_cell $cell $bigger
        set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        if {$after <= $before} {
          replace_cell $cell [get_lib_cells */$master]
          puts [format "Size round %d: %s left at %s, %.1f ps at %s as %s" $round $cell_name $master $after \
            [get_full_name $endpoint] $bigger]
          continue
        }
        incr kept
        puts [format "Size round %d: %s from %s to %s, %.1f to %.1f ps at %s" $round $cell_name $master $bigger \
          $before $after [get_full_name $endpoint]]
        break
      }
    }
    puts "Size round $round: [llength $names] paths within $margin_ps ps, $kept cells sized"
    if {!$kept} {
      break
    }
  }
}
size_slowest_stages $::env(POST_SIZE_ROUNDS) $::env(REPAIR_SETUP_MARGIN_PS) $::env(POST_SIZE_STAGES)

# Swap the RVT cells of each path still within the margin to LVT, on the same footprint
# Sizing left tile 3's path into u_min_tree.column_seq[232] at -7.6 ps, every stage slower one size up;
# its eleven RVT cells as LVT took it to +33.8 ps on the final layout. Hold is repaired after this step.
proc swap_to_lvt {margin_ps} {
  set names [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin_ps] {get_full_name [get_property $path endpoint]}]
  set kept 0
  foreach name $names {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $name]
    }
    set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set before [get_property $path slack]
    if {$before >= $margin_ps} {
      continue
    }
    set swapped {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set lvt [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L]
      if {$lvt ne $master && [get_lib_cells -quiet */$lvt] ne ""} {
        lappend swapped [list [get_full_name [get_cells -of_objects $pin]] $master $lvt]
      }
    }
    if {![llength $swapped]} {
      continue
    }
    foreach item $swapped {
      lassign $item cell master lvt
      replace_cell [get_cells $cell] [get_lib_cells */$lvt]
    }
    set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    if {$after <= $before} {
      foreach item $swapped {
        lassign $item cell master lvt
        replace_cell [get_cells $cell] [get_lib_cells */$master]
      }
      puts [format "Vt swap: %d cells left at RVT, %.1f ps at %s as LVT" [llength $swapped] $after $name]
      continue
    }
    incr kept [llength $swapped]
    puts [format "Vt swap: %d cells to LVT, %.1f to %.1f ps at %s" [llength $swapped] $before $after $name]
  }
  puts "Vt swap: [llength $names] paths within $margin_ps ps, $kept cells to LVT"
}
swap_to_lvt $::env(REPAIR_SETUP_MARGIN_PS)

# Summarize and save
puts [format "REPAIR size SS func: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing" \
  [expr {1e12 * [sta::worst_slack_scene SS max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd SS max]}] \
  [sta::endpoint_violation_count max] [expr {1e12 * [sta::worst_slack_scene SS min]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd SS min]}] [sta::endpoint_violation_count min]]
write_db $build/$::env(REPAIR_OUTPUT).odb
