# Flat power of one load

cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/sta_procs.tcl
set load $::env(POWER_LOAD)
set tile_count 8
suppress_msg 1212

proc fail {message} {
  puts "power_loads: \[$::load\] FAIL, $message"
  exit 1
}

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Read the typical corner's cells, then the descriptor SRAM
# The SRAM's view comes last, because the first library read sets the units of the SDC, and its unit is 1 ns.
set libraries [cell_libraries TT {RVT LVT SLVT}]
lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_libraries $libraries

# Link the top with the tiles as hierarchy
set tiles [link_unit $::env(POWER_TILE_NETLIST) $::env(POWER_TOP_NETLIST) $tile_count]

# Check that every cell but taps and fillers has a Liberty view
check_cell_views Liberty
puts "power_loads: \[$load\] linked tmu_top with [llength $tiles] tiles, [sta::network_leaf_instance_count] cells"

# Read the mode's constraints, with the clocks propagated as the trees are built
read_sdc constraints/tmu_top/$::env(POWER_MODE).sdc
set_propagated_clock [all_clocks]

# Read each level's parasitics
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
puts "power_loads: \[$load\] read $::env(POWER_TOP_SPEF) and $::env(POWER_TILE_SPEF) into every tile"

# Read the activity of the window
set start [clock seconds]
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "cannot read the activity annotation report: $annotation"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "power_loads: \[%s\] read %s in %d s, activity of %d of %d pins (%.1f%%) from the simulation" $load \
  $::env(POWER_VCD) [expr {[clock seconds] - $start}] $annotated [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} {
  fail [format "only %.1f%% of the pins have simulated activity" $share]
}

# Count the clock gates that passed a clock in the window
set gates 0
set open 0
set closed {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  incr gates
  lassign [get_property [get_pins [get_full_name $gate]/GCLK] activity] density duty origin
  if {$density > 0} {
    incr open
  } else {
    lappend closed [get_full_name $gate]
  }
}
puts "power_loads: \[$load\] $open of $gates clock gates passed a clock"
set file [open $::env(POWER_OUT)/${load}_closed_gates.txt w]
puts $file [join $closed \n]
close $file

# Sum the power of the unit, the tiles and the top
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
lassign [lrange [sta::design_power $scene] 16 19] macro_internal macro_switching macro_leakage macro_total
set levels {}
for {set index 0} {$index < $tile_count} {incr index} {
  dict set levels tile$index 0.0
}
dict set levels top 0.0
set file [open $::env(POWER_OUT)/${load}_instances.tsv w]
puts $file "level\tinstance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $instance]
  set level top
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/(.*)$} $name -> index name]} {
    set level tile$index
  }
  set master [get_property $instance ref_name]
  lassign [sta::instance_power $instance $scene] cell_internal cell_switching cell_leakage cell_total
  if {![string match fakeram* $master]} {
    dict set levels $level [expr {[dict get $levels $level] + $cell_total}]
  }
  puts $file [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $level [string map {\[ \\\[ \] \\\]} $name] \
    $master $cell_internal $cell_switching $cell_leakage $cell_total]
}
$iterator finish
close $file

# Report the standard cells, the macros apart
set cell_internal [expr {$internal - $macro_internal}]
set cell_switching [expr {$switching - $macro_switching}]
set cell_leakage [expr {$leakage - $macro_leakage}]
set cell_total [expr {$total - $macro_total}]
puts [format "power_loads: \[%s\] standard cells %s mW (internal %s, switching %s, leakage %s), SRAM views %s mW" \
  $load [milliwatts $cell_total] [milliwatts $cell_internal] [milliwatts $cell_switching] [milliwatts $cell_leakage] \
  [milliwatts $macro_total]]
set level_figures {}
dict for {level watts} $levels {
  lappend level_figures $level [milliwatts $watts]
}
puts "power_loads: \[$load\] standard cells by level (mW): $level_figures"
puts "result [milliwatts $cell_internal] [milliwatts $cell_switching] [milliwatts $cell_leakage] [milliwatts $cell_total]\
 [milliwatts $macro_total] $open $gates $level_figures"
exit 0
