# Top level clock tree

source $::env(FLOW)/backend.tcl
load_stage 5_4_place
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]
set sram_master [file rootname [file tail $::env(SRAM_LEF)]]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Take the tiles' and SRAMs' clock pins off the clock net
# The tiles and SRAMs are joined to taps of the trunks below.
set tile_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_MASTER)} {
    set iterm [$inst findITerm $::env(CLOCK_PORT)]
    lappend tile_pins $iterm
    $iterm disconnect
  } elseif {$master eq $sram_master} {
    set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock pins of [llength $tile_pins] tiles and [llength $sram_pins] SRAMs taken off the tree"

# Split each clock gate whose registers spread over several columns or are too many for a shallow subtree
# A gate with registers all along the spine gets a subtree hundreds of microns wide, which the builder
# balances against the local gates only coarsely, and a deep subtree clocks its gate far ahead of the
# registers, which its enable must then beat. Each column's share of the registers is cut, west to east,
# into groups of at most GATE_MAX_SINKS, and every group but the first gets its own copy of the gate, with
# the same enable, where it holds enough registers to repay the longer enable wire. The divider's gate
# stays whole, because it defines axil_clk.
set die [$block getDieArea]
set column_width [expr {[$die dx] / 4.0}]
set clones 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_MASTER) [[$inst getMaster] getName]]
      || [string match $::env(CLOCK_GATE_KEEP) [$inst getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set columns {}
  foreach iterm [$gated getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {min(3, int($x / $column_width))}] [list $iterm $x $y]
  }
  set groups {}
  foreach column [lsort -integer [dict keys $columns]] {
    set sinks [lsort -real -index 1 [dict get $columns $column]]
    set count [expr {int(ceil([llength $sinks] / double($::env(GATE_MAX_SINKS))))}]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      lappend groups [lrange $sinks $first [expr {$first + $size - 1}]]
    }
  }
  # Move the gate itself to its own group
  set x_sum 0.0
  set y_sum 0.0
  foreach sink [lindex $groups 0] {
    set x_sum [expr {$x_sum + [lindex $sink 1]}]
    set y_sum [expr {$y_sum + [lindex $sink 2]}]
  }
  set first_count [llength [lindex $groups 0]]
  $inst setLocation [expr {round($x_sum / $first_count)}] [expr {round($y_sum / $first_count)}]

  set index 0
  foreach sinks [lrange $groups 1 end] {
    if {[llength $sinks] < $::env(CLONE_MIN_SINKS)} {
      continue
    }
    incr index
    incr clones
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set x_sum 0.0
    set y_sum 0.0
    foreach sink $sinks {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    $copy setLocation [expr {round($x_sum / [llength $sinks])}] [expr {round($y_sum / [llength $sinks])}]
    $copy setPlacementStatus PLACED
    puts [format "Clock gate %s: %d registers moved to copy %d" [$inst getName] [llength $sinks] $index]
  }
}
puts "Clock gates copied: $clones"

# Size every clock gate up, because the gate drives its subtree's root, and its delay counts against its enable
set gate_master [$db findMaster $::env(CLOCK_GATE_SIZE)]
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_MASTER) [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Lay two trunks along the plan's route, one for the tiles and one for the top's own registers
# Each runs from the pin at the south end of the central gap north to the spine centre, then east and west
# to a tap at each column. A tile tap feeds the clock pins of its column's two tiles across the spine, and
# a register tap the column's clock gates, free-running registers and SRAMs.
set trunk_master [$db findMaster $::env(CTS_ROOT_BUFFER)]

# Keep a trunk buffer off the macros: a place on a macro or its keep-out moves to the keep-out's edge on
# the side of the trunk's start, so that the trunk does not run past its taps and back
# The east buffers' midpoint between columns 2 and 3 fell on the SRAM pair there; legalized east of it,
# the trunk to column 2 ran 120 um east and 69 um back, and column 2's gates were clocked 40 ps late.
proc clear_of_macros {x y} {
  global block port_x
  lassign $::env(MACRO_HALO_UM) halo_x halo_y
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x_low [expr {[um [$box xMin]] - $halo_x}]
      set x_high [expr {[um [$box xMax]] + $halo_x}]
      if {$x > $x_low - 1.0 && $x < $x_high && $y > [um [$box yMin]] - $halo_y && $y < [um [$box yMax]] + $halo_y} {
        set x [expr {$port_x < $x ? $x_low - 1.0 : $x_high}]
        set moved 1
      }
    }
  }
  return $x
}

proc trunk_buffer {name x y input} {
  global block trunk_master
  set x [clear_of_macros $x $y]
  set inst [odb::dbInst_create $block $trunk_master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}
set tile_columns {}
set pin_y {}
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend tile_columns [expr {min(3, int($x / $column_width))}] $iterm
  lappend pin_y [um $y]
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]
set spine_bottom [tcl::mathfunc::min {*}$pin_y]
if {[dict size $tile_columns] != 4} {
  error "expected the tiles' clock pins in four columns, found [dict size $tile_columns]"
}
set column_x {}
foreach column {0 1 2 3} {
  lassign [[lindex [dict get $tile_columns $column] 0] getAvgXY] found x y
  lappend column_x [um $x]
}
lassign [[$block findBTerm $::env(CLOCK_PORT)] getFirstPinLocation] found port_x port_y
set port_x [um $port_x]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]

# Move the top's sinks off the clock net, by column
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lassign [$iterm getAvgXY] found x y
    dict lappend top_sinks [expr {min(3, int($x / $column_width))}] $iterm
    $iterm disconnect
  }
}
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  dict lappend top_sinks [expr {min(3, int($x / $column_width))}] $iterm
}

set root_net [trunk_buffer clktrunk_root $port_x [expr {$spine_bottom + 2.0}] $clock_net]
foreach trunk {tile register} offset {0.0 4.0} {
  set centre_net [trunk_buffer clk${trunk}_centre $port_x [expr {$spine_y + $offset}] $root_net]
  set west_net [trunk_buffer clk${trunk}_west $west_x [expr {$spine_y + $offset}] $centre_net]
  set east_net [trunk_buffer clk${trunk}_east $east_x [expr {$spine_y + $offset}] $centre_net]
  foreach column {0 1 2 3} side [list $west_net $west_net $east_net $east_net] {
    set tap_net [trunk_buffer clk${trunk}_column$column [lindex $column_x $column] [expr {$spine_y + $offset}] $side]
    dict set taps $trunk $column $tap_net
  }
  dict set centres $trunk $centre_net
}
dict for {column iterms} $tile_columns {
  foreach iterm $iterms {
    $iterm connect [dict get $taps tile $column]
  }
}
# The divider's gate takes the register trunk at its centre, ahead of the column taps, because the
# AXI4-Lite registers sit one gate level further down, behind the engine's own gates, and would otherwise
# be clocked a gate's delay after the core registers that launch into them
dict for {column iterms} $top_sinks {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match $::env(CLOCK_GATE_MASTER) [[$inst getMaster] getName]]
        && [string match $::env(CLOCK_GATE_KEEP) [$inst getName]]} {
      $iterm connect [dict get $centres register]
      set divider_gate $inst
      puts "Divider gate [$inst getName] joined to the register trunk's centre"
    } else {
      $iterm connect [dict get $taps register $column]
    }
  }
}
# Move the divider's gate to the middle of its loads, the engine's gates and registers
# Left beside the divider, the gate drove a star of wires up to 170 um long, whose delay is the same at
# both corners, so the engine's registers were 28 ps late against the core registers at SS and 125 ps at FF.
set loads {}
foreach iterm [[[$divider_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend loads [lrange [$iterm getAvgXY] 1 2]
  }
}
set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
$divider_gate setLocation [expr {round($load_x)}] [expr {round($load_y)}]
puts [format "Divider gate moved to the middle of its %d loads at (%.1f, %.1f) um" [llength $loads] [um $load_x] [um $load_y]]
puts "Trunks laid: taps at x [join [lmap x $column_x {format %.1f $x}] {, }] um, spine centre at y [format %.1f $spine_y] um"
detailed_placement

# Group the registers of the core clock and of the clocks divided from it by the clock gate above them,
# or by the clock port, so that the divided clocks are balanced with the core clock too
# Each entry holds a register's arrival at SS and the buffer levels between it and its gate.
proc gate_groups {} {
  lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name pins means
  foreach clock $::env(DIVIDED_CLOCKS) {
    lassign [::clock_arrival::measure $clock] divided divided_pins divided_means
    set pins [dict merge $pins $divided_pins]
  }
  set groups {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set levels 0
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set group $::env(CLOCK_PORT)
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set group [$inst getName]
        break
      }
      incr levels
      set net [[$inst findITerm A] getNet]
    }
    dict lappend groups $group [list [dict get $corners SS] $levels]
  }
  return [list $groups [dict get $means SS]]
}

# Report each clock gate's registers: their count and arrivals, and the arrival at the gate
proc report_gate_groups {stage} {
  global reports
  lassign [gate_groups] groups mean
  set file [open $reports/${stage}_gates.txt w]
  dict for {group entries} $groups {
    set times [lmap entry $entries {expr {1e12 * [lindex $entry 0]}}]
    set levels [lmap entry $entries {lindex $entry 1}]
    set gate_time ""
    set pin [get_pins -quiet $group/CLK]
    if {$pin ne ""} {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $found $::env(CLOCK_PORT) SS]} {
        set gate_time [format "gate at %.0f ps, " [expr {1e12 * [dict get $found $::env(CLOCK_PORT) SS]}]]
      }
    }
    puts $file [format "%s %-50s %4d registers, %s%.0f to %.0f ps (mean %.0f) at SS, %d to %d buffer levels" \
      $stage $group [llength $times] $gate_time [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$levels] \
      [tcl::mathfunc::max {*}$levels]]
  }
  close $file
}

# Delay the clock gates whose registers are clocked well ahead of the mean, one buffer a round
# The delay goes ahead of the gate rather than below it, so that the gate is clocked no earlier than its
# subtree requires and its enable keeps the most time.
# A gate with other gates below it is never delayed, because that would delay every register behind
# those gates as well; its own early registers are delayed at their leaves instead.
proc gate_parents {} {
  global block
  set parents {}
  foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_MASTER) [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set above [$driver getInst]
      set master [[$above getMaster] getName]
      if {[string match $::env(CLOCK_GATE_MASTER) $master]} {
        dict set parents [$above getName] 1
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$above findITerm A] getNet]
    }
  }
  return $parents
}

proc balance_early_gates {lead_ps buffer rounds} {
  global block
  set parents [gate_parents]
  puts "Gate balance: [dict size $parents] gates with gates below them are left undelayed: [dict keys $parents]"
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [gate_groups] groups mean
    set inserted 0
    dict for {group entries} $groups {
      set gate [$block findInst $group]
      if {$gate eq "NULL" || [dict exists $parents $group]} {
        continue
      }
      set total 0.0
      foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
      }
      if {1e12 * ($mean - $total / [llength $entries]) < $lead_ps} {
        continue
      }
      incr inserted
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      # Put the delay beside a driving gate, so that the divider's gate drives short wires only
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match $::env(CLOCK_GATE_MASTER) [[[$driver getInst] getMaster] getName]]} {
        lassign [[$driver getInst] getLocation] x y
      }
      insert_buffer -buffer_cell $buffer -net [get_nets [[$clock_pin getNet] getName]] \
        -load_pins [get_pins $group/CLK] -location [list [um $x] [um $y]] \
        -buffer_name clkgate_delay_${round}_$inserted -net_name clkgate_delay_net_${round}_$inserted
    }
    puts [format "Gate balance round %d: mean %.1f ps at SS, %d gates delayed" $round [expr {1e12 * $mean}] $inserted]
    if {!$inserted} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Cut a list of sinks {iterm x y} in halves across its longer side until each part is small enough in
# count and in span
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

# Give the registers and SRAMs of a clock net their own buffers, one for each cluster of nearby sinks
# Clock gates on the net stay on it.
set cluster_master [$db findMaster $::env(CTS_BUFFERS)]
set cluster_count 0
proc cluster_registers {net} {
  global block cluster_master cluster_count
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT" || [string match $::env(CLOCK_GATE_MASTER) [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    return
  }
  foreach cluster [split_sinks $sinks $::env(CLUSTER_SIZE) [dbu $::env(CLUSTER_SPAN_UM)]] {
    incr cluster_count
    set buffer [odb::dbInst_create $block $cluster_master clkleaf_$cluster_count]
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block clkleaf_net_$cluster_count]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    set x_sum 0.0
    set y_sum 0.0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    $buffer setLocation [expr {round($x_sum / [llength $cluster])}] [expr {round($y_sum / [llength $cluster])}]
    $buffer setPlacementStatus PLACED
  }
}

# Build the leaves: a buffer for each cluster of registers below every gate, tap and other clock pin
# Each register is then one gate and one buffer below its tap, and each gate drives a few buffers only.
set clock_roots {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_MASTER) [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_roots $gated
    }
  }
}
foreach column {0 1 2 3} {
  lappend clock_roots [dict get $taps register $column]
}
foreach port $::env(OTHER_CLOCK_PORTS) {
  lappend clock_roots [[$block findBTerm $port] getNet]
}
foreach net $clock_roots {
  cluster_registers $net
}
puts "Leaf buffers: $cluster_count for clusters of at most $::env(CLUSTER_SIZE) sinks within $::env(CLUSTER_SPAN_UM) um"

# Legalize the tree's buffers and time it
detailed_placement
estimate_parasitics -placement
read_constraints
report_stage cts_registers
report_gate_groups cts_registers

# Bring gates and then registers clocked well ahead of the mean up to it
balance_early_gates $::env(LEAF_LEAD_PS) $::env(LEAF_DELAY_BUFFER) 14
balance_early_leaves $::env(LEAF_LEAD_PS) $::env(LEAF_DELAY_BUFFER) 14

# The registers of the divided clocks are balanced against the core clock's mean in the repair's
# SS session, because with both corners loaded their arrival at SS comes out about 210 ps early

# Read the routed tile's own insertion at each corner, as its views time it
set tile_insertion {}
foreach name $::env(TILE_CLOCK_REPORT) {
  set file [open $name]
  foreach line [split [read $file] \n] {
    if {[regexp {clock at (\S+): insertion mean (\S+) ps} $line -> corner value]} {
      dict set tile_insertion $corner [expr {$value * 1e-12}]
    }
  }
  close $file
}
if {![dict exists $tile_insertion SS] || ![dict exists $tile_insertion FF]} {
  error "$::env(TILE_CLOCK_REPORT) gives no insertion at SS and FF"
}

# Give the offset of the tiles' mean register arrival from the top's, at one corner
proc tile_offset {corner} {
  global tile_pins tile_insertion
  lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name pins means
  set total 0.0
  foreach iterm $tile_pins {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $times $name $corner]}]
  }
  return [expr {$total / [llength $tile_pins] + [dict get $tile_insertion $corner] - [dict get $means $corner]}]
}

# Report clock arrival at the tiles' and SRAMs' pins against the top's registers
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

# Delay whichever of the tiles and the top's registers is clocked first, a buffer at a time
# The delay goes ahead of the centre buffer of the earlier trunk.
set delay_master $::env(LEAF_DELAY_BUFFER)
for {set step 1} {$step <= $::env(TRUNK_MAX_DELAY_CELLS)} {incr step} {
  set offset [tile_offset SS]
  puts [format "Trunk step %d: tiles %+.1f ps from the top's registers at SS, %+.1f ps at FF" $step \
    [expr {1e12 * $offset}] [expr {1e12 * [tile_offset FF]}]]
  if {abs($offset) < 1e-12 * $::env(TRUNK_TOLERANCE_PS)} {
    break
  }
  set trunk [expr {$offset < 0 ? "tile" : "register"}]
  set centre [$block findInst clk${trunk}_centre]
  lassign [$centre getLocation] centre_x centre_y
  set net [[$centre findITerm A] getNet]
  insert_buffer -buffer_cell $delay_master -net [get_nets [$net getName]] -load_pins [get_pins clk${trunk}_centre/A] \
    -location [list [um $centre_x] [um [expr {$centre_y - $step * [dbu 0.54]}]]] \
    -buffer_name clk${trunk}_delay$step -net_name clk${trunk}_delay_net$step
  detailed_placement
  estimate_parasitics -placement
}
report_stage cts_built
report_macro_clocks cts_built
report_gate_groups cts_built

# Tie the tree's new cells to the supplies while they can still be changed
global_connect

# Keep timing repair off the tree's buffers, whose sizes and thresholds set the balance above
# The gates stay free, because repair must be able to buffer their enables.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk(trunk|tile|register|leaf|gate_delay|delay|divided)} $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Clock tree cells kept from repair: $kept"

# Repair in a session of its own, which reads the constraints against the finished tree
# Port budgets count from the register nearest the mean arrival, and this session chose it before the
# balancing moved the registers; OpenSTA cannot move an input delay to another reference pin.
write_db $::env(BUILD)/6_1_cts_built.odb
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW)/top_cts_repair.tcl \
  >& $::env(BUILD)/logs/cts_repair.log
