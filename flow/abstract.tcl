# Abstract views of a hardened level

set design $::env(DESIGN)
set build $::env(BUILD)
set corner $::env(ABSTRACT_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212

# Load one corner only, because with several loaded every view gets the slow clock-to-output
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

# Read the macros' views of the same corner
if {[info exists ::env(MACRO_LIBS_$corner)]} {
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $build/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the model from its clock ports alone
# No driving cell is set on the clock port, because the model would count its delay into every arc.
# Derates and uncertainty are left to the level above, which applies them to this cell as to any other.
create_clock -name $::env(CLOCK_PORT) -period $::env(CLOCK_PERIOD_PS) [get_ports $::env(CLOCK_PORT)]
set view_clocks [dict create $::env(CLOCK_PORT) [list $::env(CLOCK_PORT) $::env(CLOCK_PERIOD_PS)]]

# Create the level's other clocks at their ports, the top's tck
# The top's axil_clk is left out. write_timing_model gives a clock generated inside the level no arc, which
# would leave the AXI4-Lite ports untimed; without it the slave's registers are clocked by clk through the
# divider's gate, and those ports are timed against clk, as the integration notes ask the level above to do.
if {[info exists ::env(VIEW_CLOCKS)]} {
  foreach {name port period} $::env(VIEW_CLOCKS) {
    create_clock -name $name -period $period [get_ports $port]
    dict set view_clocks $port [list $name $period]
  }
}
set_clock_latency -source 0 [all_clocks]

# Give the clock ports the edge rate that the level above delivers at this corner
# The view's clock-to-output tables are indexed by load alone, so they keep the edge they were written
# with: from an ideal edge, the tile's insertion read 329.4 ps at SS against 342.5 ps from a 40 ps edge
# (runs, "Tile views at the top's clock edge").
set_input_transition $::env(CLOCK_TRANSITION_PS_$corner) [get_ports [dict keys $view_clocks]]

# Time a routed level on extracted wires through its built tree, and write those wires for the level above
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
if {[$clock_net getWire] ne "NULL"} {
  source $::env(FLOW)/extract.tcl
  extract_routed
  write_spef $build/${design}_$corner.spef
  puts "Wrote $build/${design}_$corner.spef"
  set wire_source extracted
} elseif {[llength [$clock_net getGuides]]} {
  set wire_source global
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set wire_source placement
}

# Annotate the level's wires, again whenever the output loads change
# OpenSTA keeps each driver's reduced wire from the first timing after the wires are read, so a later set_load
# on an output port leaves its arrival as it was; the view tables read the wires anew for each load.
proc read_wires {} {
  switch $::wire_source {
    extracted {
      # Time the model on the written wires, because OpenSTA gives the extractor's own figures about
      # 25% less clock insertion than the same wires read back from the SPEF (282 against 371 ps at SS)
      read_spef $::build/${::design}_$::corner.spef
    }
    global {
      # A globally routed level is timed on its routes' layers: estimated on M5 from the placement alone, the
      # tile's clock insertion read 247 ps at SS against 343 ps on its global routes
      estimate_parasitics -global_routing
    }
    placement {
      estimate_parasitics -placement
    }
  }
}
read_wires

# Propagate the clock through a built tree, so that every arc carries the level's own insertion
if {[string match 6_* $::env(ABSTRACT_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
puts "Wrote $build/${design}_$corner.lib"

# Add the early clock-to-output and the constraints' edge-rate tables
source $::env(FLOW)/view_tables.tcl

# Write the layout abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "Wrote $build/$design.lef"
}

# Report the level's own clock insertion at this corner, as the model times it, for the level above,
# which balances its trunks against it on its routed wires; a level without its tree has none
set file [open $build/${design}_${corner}_clock.txt w]
if {![string match 6_* $::env(ABSTRACT_SOURCE)]} {
  puts $file "abstract clock at $corner: ideal, no tree in $::env(ABSTRACT_SOURCE)"
  close $file
  exit
}
# Leave out the registers of the level's other clocks
set registers [all_registers -clock_pins]
if {[llength [all_clocks]] > 1} {
  set registers [all_registers -clock_pins -clock [get_clocks $::env(CLOCK_PORT)]]
}
set arrivals {}
foreach pin $registers {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
puts $file [format "abstract clock at %s: insertion mean %.1f ps, earliest %.1f ps, latest %.1f ps over %d registers" \
  $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $file
puts "Wrote $build/${design}_${corner}_clock.txt"
