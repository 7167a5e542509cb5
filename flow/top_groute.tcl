# Global routing of the top

source $::env(FLOW)/backend.tcl
load_stage 6_1_cts

# Reserve part of each layer for the detailed router
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Open M7 over the tiles to the global router
# With M7 as its top layer, the global router counts M7 as blocked wherever the layer below is a macro's
# obstruction, so M7 over the tiles had no capacity (723,116 of 2.7 million track cells), and the south
# ports' nets ran along the die edge on M4 or M6 and up the channels between tile columns on M3 or M5,
# then back along the spine's edge on M2 or M4: 160 um and up to 5 kohm, 0.36 ns of slew at SS. With the
# layer above in its range and all of that layer's capacity reserved, M7 over the tiles is open (1,266,830),
# the ports' nets run straight north on it, and no guide lies on the reserved layer. The detailed router
# keeps to MAX_ROUTING_LAYER, which is set again before the database is written.
set reserved $::env(GROUTE_RESERVED_LAYER)
set tech [ord::get_db_tech]
if {[[ord::get_db_block] findTrackGrid [$tech findLayer $reserved]] eq "NULL"} {
  set pitch [expr {[[$tech findLayer $reserved] getPitch] / double([$tech getDbUnitsPerMicron])}]
  make_tracks $reserved -x_offset [expr {$pitch / 4}] -x_pitch $pitch -y_offset [expr {$pitch / 4}] -y_pitch $pitch
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$reserved -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $reserved 1.0

# Route and report congestion, with the constraints read first so that clock nets keep to their layers
# A route that ends congested is kept for the detailed router to settle, and its repair is skipped.
read_constraints
pin_access
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $::env(GROUTE_ITERATIONS) \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage groute_initial

# Repair slew and capacitance against the routed estimates once the route has no overflow
# The long nets that the tree's repair buffered against placement estimates reached 0.64 ns of slew on
# M2 and M3. Timing is left to the ECO, which repairs it one corner at a time, because with both corners
# loaded the paths between clk and axil_clk are timed against the wrong clock at SS.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "Global route: $overflow overflowing cells"
if {$overflow == 0} {
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  estimate_parasitics -global_routing

  # Repair the slews that the new routes show, because the nets rerouted around the repairs are longer
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt

  # Route the whole design once more after the repairs
  # An incremental route counts M7 over the tiles as blocked even with the reserved layer in its range, so
  # port nets that the repairs changed went round by the channels again (scan_in[15]: 5.2 kohm, 0.31 ns).
  global_route -congestion_report_file $reports/congestion_whole.rpt \
    -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
  report_stage groute
} else {
  puts "Global route: repair skipped, because incremental routing of a congested grid does not finish"
  report_stage groute
}
# Route the whole design again if a net that the repairs created has no guide, because the detailed
# router leaves such a net open without a marker (83 nets of the first top route without overflow)
proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {![llength [$net getGuides]]} {
      lappend found [$net getName]
    }
  }
  return $found
}
set unguided [unguided_nets]
puts "Global route: [llength $unguided] nets without guides"
if {[llength $unguided]} {
  global_route -congestion_report_file $reports/congestion_final.rpt -verbose
  estimate_parasitics -global_routing
  set unguided [unguided_nets]
  if {[llength $unguided]} {
    error "[llength $unguided] nets have no global route: [lrange $unguided 0 9]"
  }
}

# Count the south ports' nets with guides on the lower layers between the die edge and the spine, that is,
# in the channels between tile columns
set margin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set spine_bottom [lindex [lsort -integer [lmap row [[ord::get_db_block] getRows] {[$row getBBox] yMin}]] 0]
set channel_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [[lindex [$pin getBoxes] 0] yMin] > 0 || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach guide [[$bterm getNet] getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] ni [list M7 $reserved] && [$box yMax] > $margin && [$box yMin] < $spine_bottom - $margin} {
      lappend channel_nets [$bterm getName]
      break
    }
  }
}
puts "Global route: [llength $channel_nets] south port nets routed in the channels: [lrange $channel_nets 0 19]"

# Fail on any guide on the reserved layer, and give the detailed router its own top layer again
set reserved_guides 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq $reserved} {
      incr reserved_guides
    }
  }
}
puts "Global route: $reserved_guides guides on $reserved"
if {$reserved_guides} {
  error "$reserved_guides global route guides lie on the reserved layer $reserved"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

write_db $::env(BUILD)/6_2_groute.odb
