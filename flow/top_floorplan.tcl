# Top level floorplan

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_lef $::env(SRAM_LEF)
source $::env(FLOW)/platform.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the tiles and SRAMs
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "tmu_tile"} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend tiles [list $index $inst]
  } elseif {[$master getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set srams [lsort -dictionary -index 0 $srams]
if {[llength $tiles] != 8 || [llength $srams] != 4} {
  error "found [llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 4"
}
set tile_master [[lindex $tiles 0 1] getMaster]
set sram_master [[lindex $srams 0 1] getMaster]

# Snap to the placement grid
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Measure the macros
set tile_width [snap [expr {[$tile_master getWidth] / double($dbu)}] $site_width]
set tile_height [snap [expr {[$tile_master getHeight] / double($dbu)}] $row_height]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
lassign $::env(MACRO_HALO_UM) halo_x halo_y
puts [format "Tile %.3f x %.3f um, SRAM %.3f x %.3f um, keep-out %.2f um (x) %.2f um (y)" \
  $tile_width $tile_height $sram_width $sram_height $halo_x $halo_y]

# Size the spine for an upright SRAM and its keep-out, in whole row pairs
set spine_height [snap [expr {$sram_height + 2 * $halo_y}] [expr {2 * $row_height}]]
set gap [snap $::env(TILE_GAP_UM) $site_width]
set edge_x [snap $::env(EDGE_MARGIN_UM) $site_width]
set edge_y [snap $::env(EDGE_MARGIN_UM) $row_height]
set die_width [expr {2 * $edge_x + 4 * $tile_width + 3 * $gap}]
set die_height [expr {2 * $edge_y + 2 * $tile_height + $spine_height}]
set spine_bottom [expr {$edge_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "Die %.3f x %.3f um, spine %.3f to %.3f um (%.3f um high), tile gap %.3f um" \
  $die_width $die_height $spine_bottom $spine_top $spine_height $gap]
if {$gap > 12.0} {
  error "tile gap $gap um is over 12 um"
}

# Lay out rows in the core, then keep only those of the spine clear of the tiles' pin edges
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
set keep_out [snap $halo_y $row_height]
set spine_bottom_dbu [expr {round(($spine_bottom + $keep_out) * $dbu)}]
set spine_top_dbu [expr {round(($spine_top - $keep_out) * $dbu)}]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom_dbu || [$box yMax] > $spine_top_dbu} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
puts "Rows: $kept kept in the spine"

# Lay tracks on the kit's pitches
make_kit_tracks

# Place the tiles: north row upright, south row mirrored, so that every tile's pins face the spine
foreach entry $tiles {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {$edge_x + $column * ($tile_width + $gap)}]
  if {$index < 4} {
    set y $spine_top
    set orientation R0
  } else {
    set y $edge_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Place the SRAMs in two back-to-back pairs, R0 then MY, so that each macro's pins face spine logic: one pair
# in the pin-free stretch of the spine edge between tile columns 2 and 3, the other at the east end beside
# the completion ports' channel
# Under the tiles' pins the macros' M2 to M4 blockages leave only M6 and two narrow strips for the tiles'
# wires. With all four macros at the east end, the 600 nets of column 3's tiles crossed them into 902
# overflowing cells, and a pair between columns 0 and 1 stood in the spine's west to east traffic (2,187).
proc pin_span {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq $::env(CLOCK_PORT)} {
      continue
    }
    set box [$iterm getBBox]
    lappend low [$box xMin]
    lappend high [$box xMax]
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
set sram_step [snap $sram_width $site_width]
set sram_y [snap [expr {$spine_bottom + ($spine_height - $sram_height) / 2}] $row_height]
set zone_west [lindex [pin_span [lindex $tiles 2 1]] 1]
set zone_east [lindex [pin_span [lindex $tiles 3 1]] 0]
set centre [expr {($zone_west + $zone_east) / 2.0 / $dbu}]
set pair_x [expr {round(($centre - $sram_step) / $site_width) * $site_width}]
puts [format "SRAM pair between columns 2 and 3: pins end at %.3f um and start at %.3f um, pair from %.3f um" \
  [expr {$zone_west / double($dbu)}] [expr {$zone_east / double($dbu)}] $pair_x]
set channel [snap $::env(SRAM_CHANNEL_UM) $site_width]
set east [expr {$die_width - $edge_x - $channel}]
set sram_x [list $pair_x [expr {$pair_x + $sram_step}] [expr {$east - 2 * $sram_step}] [expr {$east - $sram_step}]]
set sram_orientation {R0 MY R0 MY}
foreach entry $srams x $sram_x orientation $sram_orientation {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Report where every macro stands
foreach entry [concat $tiles $srams] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "  %-42s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep cells out of the keep-outs around the SRAMs, and out of everything but the spine
foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
set die_width_dbu [expr {round($die_width * $dbu)}]
set die_height_dbu [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block 0 0 $die_width_dbu $spine_bottom_dbu
odb::dbBlockage_create $block 0 $spine_top_dbu $die_width_dbu $die_height_dbu

# Insert well taps and end caps, cutting rows around every macro
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Give every tied input its own tie cell, because one cell cannot drive the tiles' scan inputs across the spine
# The new cells stand at their loads, often beside a tile, so leave them to global placement.
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  repair_tie_fanout -separation 1.0 [lindex $tie 0]/[lindex $tie 1]
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Find the M7 strap columns that south pins must avoid
lassign $::env(PDN_STRAP_M7) strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
proc clear_of_straps {x} {
  global strap_span strap_pitch strap_offset edge_x
  set phase [expr {fmod($x - $edge_x - $strap_offset + $strap_pitch, $strap_pitch)}]
  return [expr {$phase > $strap_span + 0.1 && $phase < $strap_pitch - 0.1}]
}

# Collect the ports of a group in bit order
proc ports_of {patterns} {
  global block
  set found {}
  foreach pattern $patterns {
    set members {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend members [list $bit $name]
      }
    }
    if {![llength $members]} {
      error "pin group $pattern matches no port"
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend found [lindex $member 1]
    }
  }
  return $found
}

# Place one port on a track of its layer at the die edge
proc place_port {name layer edge position} {
  global die_width die_height
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  set depth 0.2
  switch $edge {
    west  {set location [list [expr {$depth / 2}] $position]; set size [list $depth $width]}
    east  {set location [list [expr {$die_width - $depth / 2}] $position]; set size [list $depth $width]}
    south {set location [list $position [expr {$depth / 2}]]; set size [list $width $depth]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# Spread a list of ports evenly over a span of one edge, on tracks of the side layer
proc spread_side {names edge low high} {
  set layer $::env(PIN_LAYER_SIDE)
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / 1000.0}]
  set step [expr {floor(($high - $low) / [llength $names] / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "[llength $names] ports do not fit on the $edge edge"
  }
  set position [expr {$low + $step / 2}]
  foreach name $names {
    place_port $name $layer $edge [expr {round(($position - 0.012) / $pitch) * $pitch + 0.012}]
    set position [expr {$position + $step}]
  }
  puts [format "Pins: %d on the %s edge, %.3f um apart on %s" [llength $names] $edge $step $layer]
}

# Place posts and headers on the west edge and completions on the east, within the spine
spread_side [ports_of {post_valid post_ready post_data* hdr_valid hdr_ready hdr_data*}] west $spine_bottom $spine_top
spread_side [ports_of {cpl_valid cpl_ready cpl_data*}] east $spine_bottom $spine_top

# Place the clock at the south end of the central gap, and the other south ports outward
# from it on M7 tracks clear of the supply straps
set layer $::env(PIN_LAYER_SOUTH)
set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
set middle [expr {$edge_x + 2 * $tile_width + 1.5 * $gap}]
set track [expr {round(($middle - 0.016) / $pitch)}]
while {![clear_of_straps [expr {$track * $pitch + 0.016}]]} {
  incr track
}
place_port clk $layer south [expr {$track * $pitch + 0.016}]
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $::env(SCAN_CHAINS) / 3} {
    lappend scan_west {*}$pair
  } else {
    lappend scan_east {*}$pair
  }
}
set west_names [concat [ports_of {rst_n s_axil_aresetn s_axil_phase s_axil_aw* s_axil_w* s_axil_b*
  s_axil_arvalid s_axil_arready s_axil_araddr* s_axil_r*}] $scan_west]
set east_names [concat [ports_of {scan_en jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo}] $scan_east]
foreach {names direction room} [list \
  $west_names -1 [expr {$middle - $edge_x}] \
  $east_names 1 [expr {$die_width - $edge_x - $middle}]] {
  set free [expr {($room - 2.0) * (1.0 - ($strap_span + 0.2) / $strap_pitch) - $strap_pitch}]
  set step [expr {int(floor($free / [llength $names] / $pitch))}]
  if {$step < 2} {
    error "[llength $names] ports do not fit on the south edge"
  }
  set next [expr {$track + $direction * $step}]
  foreach name $names {
    while {![clear_of_straps [expr {$next * $pitch + 0.016}]]} {
      incr next $direction
    }
    if {$next * $pitch < $edge_x || $next * $pitch > $die_width - $edge_x} {
      error "south port $name falls outside the die"
    }
    place_port $name $layer south [expr {$next * $pitch + 0.016}]
    incr next [expr {$direction * $step}]
  }
  puts [format "Pins: %d on the south edge, %s of clk, %.3f um apart on %s" [llength $names] \
    [expr {$direction < 0 ? "west" : "east"}] [expr {$step * $pitch}] $layer]
}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    puts "  unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports are not placed"
}

report_design_area
write_db $::env(BUILD)/2_floorplan.odb
