# Floorplan

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
source $::env(FLOW)/platform.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Count cell area as placed, with each flop at the area of its scan twin
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    set excluded [expr {$excluded || [string match $pattern [$inst getName]]}]
  }
  if {[regexp {^DFFHQNx(\d)_(.*)$} $name -> drive suffix] && !$excluded} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size a square core for the utilization, taps included
set site_width 0
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
  }
}
set tap [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set side [expr {sqrt($cell_area / $utilization)}]
set taps_per_row [expr {ceil($side / $::env(TAP_DISTANCE_UM)) + 2}]
set tap_total [expr {$taps_per_row * ($side / $row_height) * $tap_area}]
set side [expr {sqrt(($cell_area + $tap_total) / $utilization)}]
set core_height [expr {round($side / $row_height) * $row_height}]
set core_width [expr {round($side / $site_width) * $site_width}]
puts [format "Cell area %.1f um2 with scan flops, taps %.1f um2, core %.3f x %.3f um" \
  $cell_area $tap_total $core_width $core_height]

# Lay out rows in a die with an equal margin on every side
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Lay tracks on the kit's pitches
make_kit_tracks

# Sort ports into the groups of the pin order, each bus from bit 0 up
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict lappend groups $base [list $bit $name]
}
set west {}
set east {}
set side_list west
foreach group $::env(PIN_ORDER) {
  if {$group eq $::env(CLOCK_PORT)} {
    set side_list east
    continue
  }
  if {![dict exists $groups $group]} {
    error "pin group $group matches no port"
  }
  foreach member [lsort -integer -index 0 [dict get $groups $group]] {
    lappend $side_list [lindex $member 1]
  }
}
if {[llength $west] + [llength $east] + 1 != [llength [$block getBTerms]]} {
  error "PIN_ORDER places [expr {[llength $west] + [llength $east] + 1}] of [llength [$block getBTerms]] ports"
}

# Place the clock on the track nearest the middle of the edge, and spread each side over the core's half
set pin_layer [$tech findLayer $::env(PIN_LAYER)]
set pitch [$pin_layer getPitch]
set track_offset [lindex [[$block findTrackGrid $pin_layer] getGridX] 0]
set pin_width [$pin_layer getWidth]
set pin_depth [expr {round(0.2 * $dbu)}]
set die_dbu [expr {round($die_width * $dbu)}]
set middle [expr {$track_offset + ($die_dbu / 2 - $track_offset) / $pitch * $pitch}]
set half [expr {$middle - round(($margin + 1.0) * $dbu)}]
set step [expr {$half / [tcl::mathfunc::max [llength $west] [llength $east]] / $pitch * $pitch}]
puts [format "Pins: %d west, %d east of %s, %.3f um apart on %s" \
  [llength $west] [llength $east] $::env(CLOCK_PORT) [expr {$step / double($dbu)}] $::env(PIN_LAYER)]
proc place_edge_pin {name x} {
  global pin_width pin_depth dbu
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -placed_status \
    -location [list [expr {$x / double($dbu)}] [expr {$pin_depth / 2.0 / $dbu}]] \
    -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_depth / double($dbu)}]]
}
place_edge_pin $::env(CLOCK_PORT) $middle
set count [llength $west]
for {set i 0} {$i < $count} {incr i} {
  place_edge_pin [lindex $west $i] [expr {$middle - ($count - $i) * $step}]
}
set i 0
foreach name $east {
  incr i
  place_edge_pin $name [expr {$middle + $i * $step}]
}

# Insert well taps and end caps
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

report_design_area
write_db $::env(BUILD)/2_floorplan.odb
