# Top level ECO: balance of the clock tree on the routed wires, sourced by the repair session's measure
# and clock steps

# Group the core clock's registers by the cell that drives their clock pins, and give each group's count,
# mean, earliest and latest arrival, the mean arrival at the tiles' clock pins, and the delay of one delay cell, at this
# corner, in ps
# The delay cell is timed where the tree builder put it, in a chain ahead of the register trunk's centre,
# since each cell of such a chain drives one cell of its own kind.
proc clock_state {} {
  global block
  lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set group [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    dict lappend groups $group [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  # The SRAMs' clock pins join the group of the buffer that drives them: ::clock_arrival::measure
  # leaves macro pins out, and without them the round delayed the registers' leaves and left the
  # SRAMs 42 to 56 ps ahead of the earliest register at SS (runs, "Top rebuild on the rebuilt tile,
  # second one-corner trial")
  set sram_master [file rootname [file tail $::env(SRAM_LEF)]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set pin [get_pins "[$inst getName]/$::env(SRAM_CLOCK_PIN)"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $name]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set driver [[[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet] getFirstOutput]
    dict lappend groups [[$driver getInst] getName] [expr {1e12 * [lindex [dict values [dict get $found $name]] 0]}]
  }
  set summary {}
  dict for {group times} $groups {
    dict set summary $group [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set tile_times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
      set pin [get_pins "[$inst getName]/$::env(CLOCK_PORT)"]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend tile_times [expr {1e12 * [lindex [dict values [dict get $found $name]] 0]}]
    }
  }
  # insert_buffer appends a number to the name it is given
  set chain ""
  foreach inst [$block getInsts] {
    if {[regexp {^clk(register|tile)_delay} [$inst getName]] && [[$inst getMaster] getName] eq $::env(LEAF_DELAY_BUFFER)} {
      set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? [[$iterm getInst] getMaster] : [continue]}
      }]
      if {[llength $loads] == 1 && [[lindex $loads 0] getName] eq $::env(LEAF_DELAY_BUFFER)} {
        set chain [get_cells [$inst getName]]
        break
      }
    }
  }
  if {$chain eq ""} {
    error "no delay chain ahead of a trunk's centre to time the delay cell on"
  }
  set cell_delay {}
  foreach side {A Y} {
    set pin [get_pins [get_full_name $chain]/$side]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend cell_delay [expr {1e12 * [lindex [dict values [dict get $found $name]] 0]}]
  }
  set file [open $::env(TILE_CLOCK_$::env(REPAIR_CORNER))]
  set text [read $file]
  close $file
  if {![regexp {insertion mean (\S+) ps, earliest (\S+) ps, latest (\S+) ps} $text -> tile_insertion tile_earliest tile_latest]} {
    error "$::env(TILE_CLOCK_$::env(REPAIR_CORNER)) gives no insertion"
  }
  return [dict create groups $summary registers [expr {1e12 * [dict get $means $::env(REPAIR_CORNER)]}] \
    tile_pins [expr {[tcl::mathop::+ {*}$tile_times] / [llength $tile_times]}] tile_insertion $tile_insertion \
    tile_low [expr {[tcl::mathfunc::min {*}$tile_times] + $tile_earliest}] \
    tile_high [expr {[tcl::mathfunc::max {*}$tile_times] + $tile_latest}] \
    cell [expr {[lindex $cell_delay 1] - [lindex $cell_delay 0]}]]
}

# Balance the core clock's leaf groups and the two trunks on the routed wires, at SS and FF at once
# The top's tree is balanced at CTS on estimated wires. Routed, the gates farthest from a column's tap
# came out up to 60 ps after the rest, and the unit's skew was set by those registers against the tiles'
# earliest. Each group of registers on one leaf buffer gets the chain of small delay cells ahead of that
# buffer that brings it nearest to the latest group at both corners (wire delay is the same at both
# corners and a cell's about twice as long at SS, so the chain is the one whose larger miss is smallest).
# A leaf buffer below another group's buffer counts that group's chain. The tiles' trunk then takes the
# chain that brings the top's registers' mean ECO_TOP_LEAD_PS ahead of the tiles' at SS (in the trunk
# cell's proportion at FF), among the chains that hold the unit's skew within ECO_SKEW_TARGET_PS at both
# corners; where none does, the one with the least skew. A lead of the top helps the paths across a tile's
# edge that flat timing reads worse than the views: flat timing of the rebuild on the global route with M8
# reserved missed the setup of tile 3's root gate enable by 7.5 ps (+28.1 ps in sign-off) and the hold of
# a tile result at FF by 0.1 ps, on views that still gave the late clock-to-output for the early one (runs,
# "Top south ports routed over the tiles", "Tile view against flat timing"). The round there had kept the
# offset where the tree left it (+2.5 ps at SS) with one trunk cell; the release build's two cells had
# left the top about 8 ps ahead, and its flat timing met those paths. The paths that the lead costs are
# timed by sign-off's views, and the post-route round repairs them.
# Reads the FF state written by the measure step.
proc balance_clock {max_cells} {
  global block
  set state(SS) [clock_state]
  set file [open $::env(BUILD)/6_5_eco_clock_FF.txt]
  set state(FF) [read $file]
  close $file
  set report [open $::env(BUILD)/reports/eco_clock.txt w]
  foreach corner {SS FF} {
    set trunk_cell($corner) [dict get $state($corner) cell]
    puts $report [format "before at %s: top registers mean %.1f ps, tiles' pins %.1f ps + insertion %.1f ps, trunk delay cell %.1f ps" \
      $corner [dict get $state($corner) registers] [dict get $state($corner) tile_pins] \
      [dict get $state($corner) tile_insertion] $trunk_cell($corner)]
  }
  set groups [dict get $state(SS) groups]

  # The latest group at each corner
  foreach corner {SS FF} {
    set latest {}
    dict for {group entry} [dict get $state($corner) groups] {
      lassign $entry count mean
      if {$count >= 4} {
        lappend latest $mean
      }
    }
    set target($corner) [tcl::mathfunc::max {*}$latest]
  }

  # A group can take a chain where a buffer drives it; its parent is the nearest group buffer above it
  set parent {}
  set depth {}
  dict for {group entry} $groups {
    set inst [$block findInst $group]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set up [[[$inst findITerm A] getNet] getFirstOutput]
    set found ""
    while {$up ne "NULL" && [string match BUF* [[[$up getInst] getMaster] getName]]} {
      set name [[$up getInst] getName]
      if {[dict exists $groups $name]} {
        set found $name
        break
      }
      set up [[[[$up getInst] findITerm A] getNet] getFirstOutput]
    }
    dict set parent $group $found
  }
  foreach group [dict keys $parent] {
    set level 0
    set above [dict get $parent $group]
    while {$above ne ""} {
      incr level
      set above [dict get $parent $above]
    }
    dict set depth $group $level
  }

  # Time the delay cell on the first two cells of the earliest group's chain, which stay there; the cell's
  # FF delay is taken in the trunk cell's proportion
  set master $::env(ECO_GATE_DELAY_BUFFER)
  set earliest ""
  dict for {group entry} $groups {
    lassign $entry count mean
    if {[dict exists $parent $group] && [dict get $parent $group] eq "" && $count >= 4
        && ($earliest eq "" || $mean < [lindex [dict get $groups $earliest] 1])} {
      set earliest $group
    }
  }
  set ::inserted 0
  proc add_cells {driver master count} {
    set inst [[ord::get_db_block] findInst $driver]
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set k 1} {$k <= $count} {incr k} {
      incr ::inserted
      set net [[$inst findITerm A] getNet]
      insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [get_pins $driver/A] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkeco_leaf_$::inserted -net_name clkeco_leaf_net_$::inserted
    }
    $inst setDoNotTouch $kept
  }
  add_cells $earliest $master 2
  set probe [get_cells clkeco_leaf_1*]
  sta::worst_slack_cmd max
  set times {}
  foreach side {A Y} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $probe]/$side] vertices] 0] rise]
    lappend times [expr {1e12 * [lindex [dict values [lindex [dict values $found] 0]] 0]}]
  }
  set cell(SS) [expr {[lindex $times 1] - [lindex $times 0]}]
  set cell(FF) [expr {$cell(SS) * $trunk_cell(FF) / $trunk_cell(SS)}]
  puts $report [format "delay cell %s: %.1f ps at SS (timed), %.1f ps at FF (in proportion)" $master $cell(SS) $cell(FF)]

  # Choose each group's chain, parents first
  set order [lsort -integer -index 1 [lmap {group level} $depth {list $group $level}]]
  set own {}
  set shift {}
  foreach item $order {
    set group [lindex $item 0]
    set above [dict get $parent $group]
    set inherited [expr {$above eq "" ? 0 : [dict get $shift $above]}]
    set best 0
    set best_miss 1e9
    for {set k [expr {$group eq $earliest ? 2 : 0}]} {$k <= $max_cells} {incr k} {
      set miss 0.0
      foreach corner {SS FF} {
        set mean [lindex [dict get $state($corner) groups $group] 1]
        set miss [expr {max($miss, abs($target($corner) - $mean - ($inherited + $k) * $cell($corner)))}]
      }
      if {$miss < $best_miss - 0.5} {
        set best $k
        set best_miss $miss
      }
    }
    dict set own $group $best
    dict set shift $group [expr {$inherited + $best}]
  }

  # Predict the top's registers after the chains
  foreach corner {SS FF} {
    set sum($corner) 0.0
    set low($corner) 1e9
    set high($corner) -1e9
  }
  set total 0
  set cells 0
  dict for {group entry} $groups {
    set moved [expr {[dict exists $shift $group] ? [dict get $shift $group] : 0}]
    foreach corner {SS FF} {
      if {![dict exists $state($corner) groups $group]} {
        error "group $group has no arrival at $corner"
      }
      lassign [dict get $state($corner) groups $group] count mean lo hi
      set sum($corner) [expr {$sum($corner) + $count * ($mean + $moved * $cell($corner))}]
      set low($corner) [expr {min($low($corner), $lo + $moved * $cell($corner))}]
      set high($corner) [expr {max($high($corner), $hi + $moved * $cell($corner))}]
    }
    incr total $count
    set added [expr {[dict exists $own $group] ? [dict get $own $group] : 0}]
    incr cells $added
    puts $report [format "group %-32s %3d registers, %.1f ps at SS, %.1f ps at FF: %d delay cells, %d with those above" \
      $group $count [lindex [dict get $state(SS) groups $group] 1] [lindex [dict get $state(FF) groups $group] 1] \
      $added $moved]
  }
  dict for {group count} $own {
    if {$group eq $earliest} {
      incr count -2
    }
    if {$count > 0} {
      add_cells $group $master $count
    }
  }

  # Choose the trunk chain: a positive count delays the top's registers, a negative one the tiles
  foreach corner {SS FF} {
    set tiles($corner) [expr {[dict get $state($corner) tile_pins] + [dict get $state($corner) tile_insertion]}]
    set offset($corner) [expr {$sum($corner) / $total - $tiles($corner)}]
    set before($corner) [expr {[dict get $state($corner) registers] - $tiles($corner)}]
    puts $report [format "after %d leaf cells at %s: top registers %.1f to %.1f ps, mean %+.1f ps from the tiles' (%+.1f before); tiles' registers %.1f to %.1f ps" \
      $cells $corner $low($corner) $high($corner) $offset($corner) $before($corner) [dict get $state($corner) tile_low] \
      [dict get $state($corner) tile_high]]
  }
  foreach corner {SS FF} {
    set lead($corner) [expr {$::env(ECO_TOP_LEAD_PS) * $trunk_cell($corner) / $trunk_cell(SS)}]
  }
  puts $report [format "target offset: %+.1f ps at SS, %+.1f ps at FF" [expr {-$lead(SS)}] [expr {-$lead(FF)}]]
  set best ""
  set fallback ""
  for {set n -20} {$n <= 20} {incr n} {
    set skew 0.0
    set moved 0.0
    foreach corner {SS FF} {
      set top [expr {max($n, 0) * $trunk_cell($corner)}]
      set tile [expr {max(-$n, 0) * $trunk_cell($corner)}]
      set skew [expr {max($skew, max($high($corner) + $top, [dict get $state($corner) tile_high] + $tile) \
        - min($low($corner) + $top, [dict get $state($corner) tile_low] + $tile))}]
      set moved [expr {$moved + abs($offset($corner) + $top - $tile + $lead($corner))}]
    }
    if {$skew <= $::env(ECO_SKEW_TARGET_PS) && ($best eq "" || $moved < [lindex $best 2] - 0.5)} {
      set best [list $n $skew $moved]
    }
    if {$fallback eq "" || $skew < [lindex $fallback 1] - 0.5} {
      set fallback [list $n $skew $moved]
    }
  }
  if {$best eq ""} {
    set best $fallback
  }
  lassign $best n skew moved
  set trunk [expr {$n > 0 ? "register" : "tile"}]
  puts $report [format "trunk: %d delay cells on the %s trunk, unit skew %.1f ps at the worse corner (target %s ps), %.1f ps from the target offset over both corners" \
    [expr {abs($n)}] $trunk $skew $::env(ECO_SKEW_TARGET_PS) $moved]

  # Take a delay on the tiles' trunk off the registers' chain instead, where the tree builder left one
  # The offset is the same, and the whole unit's insertion is lower by the cells taken out: a delay added
  # to the tiles' trunk delays every register of the unit, and the derate on the insertion at both ends
  # shortens the window of the inputs budgeted from the mean clock arrival (the AXI4-Lite reset input;
  # runs, "Top clock balance on routed wires"). Two cells stay, because the next round times the cell on them.
  set ::removed 0
  if {$n < 0} {
    set chain {}
    set inst [$block findInst clkregister_centre]
    while {1} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match clkregister_delay* [$inst getName]] || [[$inst getMaster] getName] ne $::env(LEAF_DELAY_BUFFER)} {
        break
      }
      lappend chain [$inst getName]
    }
    # The cells at the chain's ends stay. A buffer whose load is a dont_touch cell cannot be removed
    # (RSZ-0097), since its load's pin is connected anew, so the chain and the centre are freed for the
    # removal and kept again after it.
    set take [expr {min(-$n, max([llength $chain] - 2, 0))}]
    set freed [concat $chain clkregister_centre]
    foreach name $freed {
      [$block findInst $name] setDoNotTouch 0
    }
    set taken [lrange $chain 1 $take]
    set refused {}
    if {[llength $taken]} {
      remove_buffers {*}[lmap name $taken {get_cells $name}]
    }
    foreach name $taken {
      if {[$block findInst $name] ne "NULL"} {
        lappend refused $name
      }
    }
    if {[llength $refused]} {
      error "register chain cells not taken out: $refused"
    }
    foreach name $freed {
      if {[$block findInst $name] ne "NULL"} {
        [$block findInst $name] setDoNotTouch 1
      }
    }
    if {$take > 0} {
      set ::removed [llength $taken]
      incr n $::removed
      puts $report "register chain: [llength $chain] cells, $take taken out next to the centre's driver ($taken)"
    } else {
      puts $report "register chain: [llength $chain] cells, none taken out"
    }
  }
  set centre [$block findInst clk${trunk}_centre]
  lassign [$centre getLocation] x y
  $centre setDoNotTouch 0
  for {set k 1} {$k <= abs($n)} {incr k} {
    incr ::inserted
    set net [[$centre findITerm A] getNet]
    insert_buffer -buffer_cell $::env(LEAF_DELAY_BUFFER) -net [get_nets [$net getName]] \
      -load_pins [get_pins clk${trunk}_centre/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 0.54 * $k}]] \
      -buffer_name clkeco_${trunk}_$k -net_name clkeco_${trunk}_net_$k
  }
  $centre setDoNotTouch 1
  puts $report "delay cells inserted: $::inserted, register chain cells removed: $::removed"
  close $report

  # Tie the new cells to the supplies and keep repair off them
  global_connect
  foreach inst [$block getInsts] {
    if {[string match clkeco_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return [expr {$::inserted + $::removed}]
}
