# ECO procedures shared by the levels

# Log of the session that routes, where the router names pins without access points
set ::eco_log $::env(BUILD)/logs/eco.log

# Mark the database as whole once it is written
# OpenROAD can crash on exit after an incremental global route (signal 11 in the global router's database
# callback), and the stage then accepts the database only with this mark.
proc write_eco {} {
  write_db $::env(BUILD)/6_5_eco.odb
  close [open $::env(BUILD)/6_5_eco.written w]
}

# Note each net's pins with their cells' master and place
proc net_pins {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
# Note each cell's master and place
proc cell_state {} {
  global block
  set masters {}
  set placed {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set placed [$inst getName] [$inst getLocation]
  }
  return [list $masters $placed]
}

# Route again, unrouting the nets of any pin that the router finds without an access point
# An untouched pin near routed wires can lose its access points in an ECO (DRT-1231); the router then
# stops, and its log names the pin.
proc route_eco {attempts} {
  global block reports
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
      return
    }
    set file [open $::eco_log]
    set matches [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set names [lsort -unique [lmap {match pin} $matches {set pin}]]
    if {![llength $names]} {
      error "the ECO's detailed route stopped: $message"
    }
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "the ECO's detailed route stopped on $name, which names no pin"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: route attempt $attempt stopped on $name, net [$net getName] unrouted"
    }
  }
  error "the ECO's detailed route stopped in each of $attempts attempts"
}

# List the signal nets with two pins or more that have no guide, or no wire
proc signal_nets_without {what} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {($what eq "getGuides" && ![llength [$net getGuides]]) || ($what eq "getWire" && [$net getWire] eq "NULL")} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Legalize the new and resized cells, route what changed, fill and write the database
# The incremental global route must have been started before the changes.
proc finish_eco {before masters placed} {
  global block reports

  # Pad new and resized cells by a site on each side, so that legalization keeps them off their neighbours' pins
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend padded $inst
    }
  }
  puts "ECO: [llength $padded] new or resized cells padded"
  foreach inst $padded {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
      error "ECO: no timing cell for [$inst getName]"
    }
    set_placement_padding -instances $cell -left 1 -right 1
  }

  # Legalize with every untouched cell locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Unroute every net whose pins changed or moved, then route those again
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      # Connect a pin again, so that the incremental global route sees changes made in other sessions
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
      incr changed
    }
  }
  puts "ECO: $changed nets changed"

  # Unroute the nets of every cell beside a new, resized or moved one as well
  # A changed neighbour can take the access points of a pin whose wire still stands, which stops the
  # detailed router (DRT-1231) on a net that was not touched.
  set margin [expr {round($::env(ECO_NEIGHBOUR_UM) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $placed $name] ne [$inst getLocation]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area xl yl xh yh
      if {[$box xMax] < $xl || [$box xMin] > $xh || [$box yMax] < $yl || [$box yMin] > $yh} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
      break
    }
  }
  puts "ECO: [llength $boxes] cells changed, $neighbours neighbouring nets unrouted as well"
  # Let the incremental route end with a few congested cells, because the detailed router below
  # is held to zero markers and settles them
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

  # Route the whole design globally again if a changed net has no guide, because the detailed router
  # leaves such a net open without a marker (83 nets of repair buffers made in other sessions)
  set unguided [signal_nets_without {getGuides}]
  puts "ECO: [llength $unguided] nets without guides after the incremental route"
  if {[llength $unguided]} {
    global_route -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
    set unguided [signal_nets_without {getGuides}]
    if {[llength $unguided]} {
      error "ECO: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
    }
  }

  # Take the tree's non-default rule off every net whose wires stand
  # In an ECO the router judges standing wires by their net's double-spacing rule: the tile's ECO ended
  # with 280 spacing markers, 274 of them between 110 of the 118 clock nets that carry the rule and the
  # rails or their own cells, on wires that the full route had left without markers and that sign-off's
  # DRC passes, and no pass cleared them (runs, "Tile rebuild for routing time, slew, hold and idle
  # power"). Nets routed again here keep the rule.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "ECO: non-default rule taken off $cleared routed nets"

  if {$changed || $neighbours} {
    route_eco 4
    set markers 0
    if {[file exists $reports/eco_drc.rpt]} {
      set file [open $reports/eco_drc.rpt]
      set markers [regexp -all -line {^\s*violation type} [read $file]]
      close $file
    }
    puts "Router markers after the ECO: $markers"
    if {$markers} {
      error "the ECO's routing left $markers markers"
    }
    set unrouted [signal_nets_without {getWire}]
    puts "ECO: [llength $unrouted] signal nets without wires"
    if {[llength $unrouted]} {
      error "the ECO's routing left [llength $unrouted] nets open: [lrange $unrouted 0 9]"
    }
  }

  # Fill the rows again and tie every cell to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  write_eco
}
