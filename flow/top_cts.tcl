# Top level clock tree

source $::env(FLOW)/backend.tcl
load_stage 5_4_place
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_master [file rootname [file tail $::env(SRAM_LEF)]]

# Take the SRAMs' clock pins off the clock net
# Left on, the builder puts them on the macro tree with the tiles, well ahead of the spine's flops.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock pins of [llength $sram_pins] SRAMs taken off the tree"

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets {*}$::env(CTS_ARGS)
report_cts -out_file $reports/cts.rpt

# Collect the leaf nets of the free-running tree below a clock net
# Buffers of every size count as tree, because wire repair adds its own on the long clock wires.
proc leaf_nets {net} {
  set leaves {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf of the free-running register tree
foreach entry $sram_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "SRAM %s: clock from %s, driver %.1f um away" [[$iterm getInst] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Report clock arrival at the tiles' and SRAMs' pins against the top's registers
# Tile flops are later than their pin by the tile's own insertion, which the placed view does not model.
proc report_macro_clocks {stage} {
  global reports block sram_master
  set summary [open $reports/${stage}_clock.txt w]
  lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name pins means
  foreach corner [dict keys $means] {
    set groups [dict create tiles {} srams {}]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq $::env(TILE_MASTER)} {
        set group tiles
        set pin_name $::env(CLOCK_PORT)
      } elseif {$master eq $sram_master} {
        set group srams
        set pin_name $::env(SRAM_CLOCK_PIN)
      } else {
        continue
      }
      set pin [get_pins "[$inst getName]/$pin_name"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times $name $corner]} {
        dict lappend groups $group [dict get $times $name $corner]
      }
    }
    set registers {}
    dict for {pin corners} $pins {
      lappend registers [dict get $corners $corner]
    }
    set lines [list [format "%s clock at %s: registers mean %.1f ps, %.1f to %.1f ps over %d" $stage $corner \
      [expr {1e12 * [dict get $means $corner]}] [expr {1e12 * [tcl::mathfunc::min {*}$registers]}] \
      [expr {1e12 * [tcl::mathfunc::max {*}$registers]}] [llength $registers]]]
    dict for {group times} $groups {
      if {![llength $times]} {
        lappend lines "$stage clock at $corner: no arrival at the $group"
        continue
      }
      lappend lines [format "%s clock at %s: %s mean %.1f ps, %.1f to %.1f ps over %d pins" $stage $corner $group \
        [expr {1e12 * ([tcl::mathop::+ {*}$times] / [llength $times])}] \
        [expr {1e12 * [tcl::mathfunc::min {*}$times]}] [expr {1e12 * [tcl::mathfunc::max {*}$times]}] \
        [llength $times]]
    }
    foreach line $lines {
      puts $line
      puts $summary $line
    }
  }

  # Give the worst slack of each clock pair
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      set line [format "%s %s to %s:" $stage [get_property $launch name] [get_property $capture name]]
      foreach {delay corner} {max SS min FF} {
        set ends [find_timing_paths -from $launch -to $capture -path_delay $delay -corner $corner]
        if {[llength $ends]} {
          append line [format " %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
            [expr {1e12 * [[lindex $ends 0] slack]}]]
        }
      }
      puts $line
      puts $summary $line
    }
  }
  close $summary
}

# Read the constraints again, so that port budgets count from the tree's mean arrival
read_constraints
report_stage cts_built
report_macro_clocks cts_built

# Repair setup and hold at both corners with margins for extraction and the level above
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
  -repair_tns 100 -verbose

# Legalize the repairs and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage cts
report_macro_clocks cts
write_db $::env(BUILD)/6_1_cts.odb
