# Floorplan and scan check

source scripts/check_procs.tcl
set database $::env(BUILD)/5_4_place.odb
set settings_file $::env(BUILD)/settings.tcl

# Read the flow settings and the placed database
foreach file [list $settings_file $database] {
  if {![file exists $file]} {
    puts "check: FAILED, $file is missing"
    exit 1
  }
}
puts "check: reading $settings_file and $database"
source $settings_file
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
proc layer_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# Hold the top level to its floorplan
if {$settings(DESIGN) eq "tmu_top"} {
  set top_level [layer_level M7]

  # Hold the settings to the targets
  check "routing layers" {[layer_level $settings(MIN_ROUTING_LAYER)] >= [layer_level M1]
    && $settings(MAX_ROUTING_LAYER) eq "M7"} "$settings(MIN_ROUTING_LAYER) to $settings(MAX_ROUTING_LAYER)"
  check "pin layer settings" {[layer_level $settings(PIN_LAYER_SIDE)] <= $top_level
    && [layer_level $settings(PIN_LAYER_SOUTH)] <= $top_level} "$settings(PIN_LAYER_SIDE) at the sides, $settings(PIN_LAYER_SOUTH) on the south"
  check "tile gap setting" {$settings(TILE_GAP_UM) <= 12.0} "$settings(TILE_GAP_UM) um"
  lassign $settings(MACRO_HALO_UM) halo_x halo_y
  check "keep-out setting" {$halo_x > 0 && $halo_y > 0} "$halo_x um (x) $halo_y um (y)"
  check "chain count setting" {$settings(SCAN_CHAINS) == 72} $settings(SCAN_CHAINS)

  # Find the tiles by index, and the SRAMs
  set tiles [dict create]
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "tmu_tile" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set tiles $index $inst
    } else {
      lappend srams $inst
    }
  }
  set indices [lsort -integer [dict keys $tiles]]
  check "tiles" {$indices eq {0 1 2 3 4 5 6 7}} "indices $indices"
  if {$indices ne {0 1 2 3 4 5 6 7}} {
    finish
  }

  # Hold tile i to column i mod 4 of the north row (i < 4, upright) or the south row (mirrored)
  set misplaced {}
  set turned {}
  set gaps {}
  foreach row {0 1} orientation {R0 MX} {
    set first [[dict get $tiles [expr {4 * $row}]] getBBox]
    set previous {}
    for {set column 0} {$column < 4} {incr column} {
      set inst [dict get $tiles [expr {4 * $row + $column}]]
      set box [$inst getBBox]
      set north [[dict get $tiles $column] getBBox]
      if {[$box yMin] != [$first yMin] || [$box xMin] != [$north xMin]} {
        lappend misplaced [expr {4 * $row + $column}]
      }
      if {[$inst getOrient] ne $orientation} {
        lappend turned "[expr {4 * $row + $column}] [$inst getOrient]"
      }
      if {$previous ne ""} {
        lappend gaps [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]
      }
      set previous $box
    }
  }
  set spine_bottom [[[dict get $tiles 4] getBBox] yMax]
  set spine_top [[[dict get $tiles 0] getBBox] yMin]
  check "tile rows" {[llength $misplaced] == 0 && $spine_bottom < $spine_top} \
    "tiles out of their row or column: [expr {[llength $misplaced] ? $misplaced : {none}}], spine from y [um $spine_bottom] to [um $spine_top] um"
  check "tile orientation" {[llength $turned] == 0} \
    "north R0 and south MX, except: [expr {[llength $turned] ? [join $turned {, }] : {none}}]"
  check "tile gaps" {[tcl::mathfunc::min {*}$gaps] >= 0 && [tcl::mathfunc::max {*}$gaps] <= 12.0} \
    [format "%.3f to %.3f um" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]

  # Hold each SRAM unrotated, with logic in the channel that its pins face, and keep its keep-out
  # clear; the channel counted is the 5 um beyond the keep-out
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set depth [expr {5 * $dbu}]
  set rotated {}
  set blind {}
  set open_keep_outs {}
  set channel_cells {}
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    if {[$sram getOrient] ni {R0 MY}} {
      lappend rotated "$name [$sram getOrient]"
    }

    # Find the edge that holds every signal pin
    set sides {}
    foreach iterm [$sram getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < $dbu} {
        lappend sides west
      } elseif {[$box xMax] - [$pin xMax] < $dbu} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
    set side [lsort -unique $sides]
    if {$side eq "west"} {
      set channel [list [expr {[$box xMin] - $halo_x - $depth}] [expr {[$box xMin] - $halo_x}]]
    } else {
      set channel [list [expr {[$box xMax] + $halo_x}] [expr {[$box xMax] + $halo_x + $depth}]]
    }

    # Count logic cells in the channel and cells inside the keep-out
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set cells 0
    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst eq $sram} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]
          && $x > [lindex $channel 0] && $x < [lindex $channel 1] && $y > [$box yMin] && $y < [$box yMax]} {
        incr cells
      }
      if {![[$inst getMaster] isBlock]
          && [$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2]
          && [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
        lappend intruders [$inst getName]
      }
    }
    lappend channel_cells $cells
    if {[llength $side] != 1 || $side eq "inside" || $cells == 0} {
      lappend blind "$name pins on [expr {[llength $side] ? $side : {no edge}}], $cells cells beyond"
    }

    # Find a placement blockage that covers the keep-out
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1]
          && [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3]} {
        set covered 1
      }
    }
    if {!$covered || [llength $intruders]} {
      lappend open_keep_outs "$name [expr {$covered ? {blocked} : {unblocked}}], [llength $intruders] cells inside [lrange $intruders 0 1]"
    }
  }
  check "SRAM orientation" {[llength $srams] == 4 && [llength $rotated] == 0} \
    "[llength $srams] SRAMs, rotated: [expr {[llength $rotated] ? [join $rotated {, }] : {none}}]"
  check "SRAM pin edges" {[llength $blind] == 0} \
    "logic cells in the channel each faces: $channel_cells[expr {[llength $blind] ? ", failing: [join $blind {; }]" : {}}]"
  check "SRAM keep-outs" {[llength $open_keep_outs] == 0} \
    "[um $halo_x] um (x) [um $halo_y] um (y) blocked and empty[expr {[llength $open_keep_outs] ? ", except: [join $open_keep_outs {; }]" : {}}]"

  # Hold streams to the west and east edges within the spine, and the rest to the south edge
  set die [$block getDieArea]
  set off_side {}
  set above {}
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    switch -glob $name {
      hdr_* - post_* {set side west}
      cpl_* {set side east}
      clk - rst_n - s_axil_* - jtag_* - scan_* {set side south}
      default {set side none}
    }
    dict incr sides $side
    set placed 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set placed 1
        if {[[$box getTechLayer] getRoutingLevel] > [layer_level $settings(MAX_ROUTING_LAYER)]} {
          lappend above $name
        }
        set inside [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
        switch $side {
          west {set ok [expr {[$box xMin] == [$die xMin] && $inside}]}
          east {set ok [expr {[$box xMax] == [$die xMax] && $inside}]}
          south {set ok [expr {[$box yMin] == [$die yMin]}]}
          default {set ok 0}
        }
        if {!$ok} {
          lappend off_side $name
        }
      }
    }
    if {!$placed} {
      lappend off_side $name
    }
  }
  check "pin sides" {[llength $off_side] == 0} \
    "[join [lmap {side count} $sides {format "%d %s" $count $side}] {, }], [llength $off_side] off their side [lrange $off_side 0 4]"
  check "pin layers" {[llength $above] == 0} "[llength $above] above $settings(MAX_ROUTING_LAYER) [lrange $above 0 4]"

  # Hold signal wires, special wires and route guides to the routing layers
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set high_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        lappend layers [$path cget -layer]
        while {[$iterator getNextShape $shape]} {
          lappend layers [$shape cget -layer]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend layers [$box getTechLayer]
      }
    }
    foreach guide [$net getGuides] {
      lappend layers [$guide getLayer]
    }
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $settings(MAX_ROUTING_LAYER)]} {
        lappend high_nets [$net getName]
        break
      }
    }
  }
  check "signal wire layers" {[llength $high_nets] == 0} \
    "[llength $high_nets] signal nets above $settings(MAX_ROUTING_LAYER) [lrange $high_nets 0 4]"

  # Hold every instance placed
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  check "placement" {$unplaced == 0} "$unplaced unplaced instances"
  finish
}

# Hold the tile to its floorplan and scan targets
set top_level [layer_level M6]

# Hold the settings to the targets
check "utilization setting" {$settings(CORE_UTILIZATION) == 58} "$settings(CORE_UTILIZATION)%"
check "pin edge setting" {$settings(PIN_EDGE) eq "south"} $settings(PIN_EDGE)
check "clock port setting" {$settings(CLOCK_PORT) eq "clk"} $settings(CLOCK_PORT)
check "routing layers" {[layer_level $settings(MIN_ROUTING_LAYER)] >= [layer_level M1]
  && $settings(MAX_ROUTING_LAYER) eq "M6"} "$settings(MIN_ROUTING_LAYER) to $settings(MAX_ROUTING_LAYER)"
check "supply pin setting" {$settings(PDN_PIN_LAYER) eq "M6"} $settings(PDN_PIN_LAYER)
set strap_layers {}
foreach {layer width spacing pitch offset} $settings(PDN_STRAPS) {
  lappend strap_layers $layer
}
check "strap layers" {[lsort $strap_layers] eq {M5 M6}} $strap_layers
check "chain count setting" {$settings(SCAN_CHAINS) == 9} $settings(SCAN_CHAINS)

# Measure utilization and shape
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
check "utilization" {abs($utilization - 58.0) <= 2.0} [format "%.1f%% of the core, cells and taps" $utilization]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
check "square die" {abs([$die dx] - [$die dy]) <= $row_height} "[um [$die dx]] x [um [$die dy]] um"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check "placement" {$unplaced == 0} "$unplaced unplaced instances"

# Hold signal pins to the south edge and the clock to its middle
set off_edge {}
set above {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
      if {[$bterm getName] eq "clk"} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set clock_layer [[$box getTechLayer] getName]
      }
    }
  }
}
check "pin side" {[llength $off_edge] == 0} "$pins signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"
check "pin layers" {[llength $above] == 0} "[llength $above] above M6"
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_pitch [[$tech findLayer $clock_layer] getPitch]
check "clock pin" {abs($clock_x - $middle) <= $pin_pitch} "at x [um $clock_x] um, edge middle [um $middle] um"

# Hold supply pins to M6 and the grid to the tile layers
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check "$net pins" {$layers eq "M6"} "on [expr {[llength $layers] ? $layers : {no layer}}]"
  set highest 0
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
        }
      }
    }
  }
  check "$net grid layers" {$highest > 0 && $highest <= $top_level} "highest routing level $highest"
}

# Follow a net through buffers to the pins that it finally reaches
proc reached {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[reached [[$inst findITerm Y] getNet]]
    } else {
      lappend found [list [[$iterm getMTerm] getName] $inst]
    }
  }
  return $found
}

# Hold every flop to scan, with its enable on the scan enable port
set enable_loads {}
foreach entry [reached [[$block findBTerm scan_en] getNet]] {
  if {[lindex $entry 0] eq "SE"} {
    dict set enable_loads [lindex $entry 1] 1
  }
}
set scan_flops {}
set plain {}
set excluded 0
set unenabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    if {![dict exists $enable_loads $inst]} {
      incr unenabled
    }
  } elseif {[string match DFF* $master]} {
    set first_stage 0
    foreach pattern $settings(SCAN_EXCLUDE) {
      set first_stage [expr {$first_stage || [string match $pattern [$inst getName]]}]
    }
    if {$first_stage} {
      incr excluded
    } else {
      lappend plain [$inst getName]
    }
  }
}
check "scan flops" {[llength $plain] == 0 && [llength $scan_flops] > 0} \
  "[llength $scan_flops] scan, $excluded synchronizer first stages, [llength $plain] others [lrange $plain 0 4]"
check "scan enable" {$unenabled == 0} "$unenabled scan flops without scan_en on SE"

# Walk each chain from scan in to scan out
set lengths {}
set visited {}
set broken {}
for {set chain 0} {$chain < $settings(SCAN_CHAINS)} {incr chain} {
  set length 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next {}
    set out {}
    foreach entry [reached $net] {
      lassign $entry kind target
      if {$kind eq "SI"} {
        lappend next $target
      } elseif {$kind eq "port"} {
        lappend out $target
      }
    }
    if {[llength $next] == 1 && ![dict exists $visited [lindex $next 0]]} {
      set inst [lindex $next 0]
      dict set visited $inst 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      break
    }
  }
  if {[llength $out] != 1 || [lindex $out 0] ne "scan_out\[$chain\]"} {
    lappend broken $chain
  }
  lappend lengths $length
  puts "check: chain $chain has $length flops, ends at [expr {[llength $out] ? [join $out] : {no port}}]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check "chains" {[llength $broken] == 0 && [dict size $visited] == [llength $scan_flops]} \
  "[dict size $visited] of [llength $scan_flops] scan flops on chains, broken: [expr {[llength $broken] ? $broken : {none}}]"
check "chain balance" {$longest - $shortest <= 2} "$shortest to $longest flops"

finish
