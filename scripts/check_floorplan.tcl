# Match tile floorplan and scan check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/tmu_tile"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_4_place.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$build/settings.tcl"}]
set failures 0

proc check {what condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: $what: ok ($detail)"
  } else {
    puts "check: $what: FAILED ($detail)"
    incr failures
  }
}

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

if {$failures} {
  puts "check: $failures FAILED"
  exit 1
}
puts "check: all passed"
exit 0
