# Power of one load by clock tree level and cell kind

cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/sta_procs.tcl
set load $::env(POWER_LOAD)
set stage $::env(BREAKDOWN_STAGE)
set tile_count 8
set supply_v 0.7
suppress_msg 1212

proc fail {message} {
  puts "power_breakdown: \[$::stage $::load\] FAIL, $message"
  exit 1
}

proc accumulate {name key values} {
  upvar $name sums
  if {[dict exists $sums $key]} {
    set values [lmap old [dict get $sums $key] new $values {expr {$old + $new}}]
  }
  dict set sums $key $values
}

# Read the libraries, netlists, mode, parasitics and activity as the power loads do
set libraries [cell_libraries TT {RVT LVT SLVT}]
lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_libraries $libraries
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design tmu_top
set tiles [get_cells -quiet g_tile*]
if {[llength $tiles] != $tile_count} {
  fail "found [llength $tiles] tile instances in the top, not $tile_count"
}
read_sdc constraints/tmu_top/$::env(POWER_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "cannot read the activity annotation report: $annotation"
}
puts "power_breakdown: \[$stage $load\] activity of $annotated of [expr {$annotated + $unannotated}] pins from $::env(POWER_VCD)"

# Read the class of every cell, by level
foreach level {tile top} {
  set file [open $::env(BREAKDOWN_CLASSES)/classes_$level.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name kind group own
    dict set classes $level $name [list $kind $group $own]
  }
  close $file
}

# Sum each cell's power into its class and its clock group
# A cell's internal power goes to the clock group at its input, its switching power to the group its output drives.
set scene [sta::cmd_scene]
set sums {}
set groups {}
set caps {}
set balance {}
set delay_names {^(delaybuf_|clkbuf_regs_|clkbuf_.*_regs$|clk(tile|register)_delay|clkgate_delay_|clkdelay_|clkdivided_)}
set missing {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $instance]
  set level top
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/(.*)$} $name -> index name]} {
    set level tile
  }
  if {![dict exists $classes $level $name]} {
    lappend missing $level/$name
    continue
  }
  lassign [dict get $classes $level $name] kind group own
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  accumulate sums $kind [list $internal $switching $leakage $total 1]
  if {$group eq "-"} {
    continue
  }
  set part [lindex [split $kind _] 0]
  regsub {^g_entry\[\d+\]\.u_entry\.} $group {entries' } group
  regsub {^g_entry\[\d+\]\.u_entry\.} $own {entries' } own
  accumulate groups $level|$group|$part|cell [list $internal]
  accumulate groups $level|$own|$part|net [list $switching]

  # Count apart the buffers that only add delay, for balance between branches
  if {$part eq "clock" && [regexp $delay_names $name]} {
    accumulate balance $kind [list $internal $switching $leakage $total 1]
  }

  # Split a clock driver's switching power between wire and pins by its net's capacitance
  if {$part eq "clock" || $part eq "gate"} {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_driver] || [$pin net] eq "NULL"} {
        continue
      }
      set net [$pin net]
      set wire [$net wire_capacitance $scene max]
      set load_cap [$net pin_capacitance $scene max]
      set wire_share [expr {$wire + $load_cap > 0 ? $wire / ($wire + $load_cap) : 0.0}]
      accumulate caps $kind [list $wire $load_cap [expr {$switching * $wire_share}] 1]
    }
    $pins finish
  }
}
$iterator finish
if {[llength $missing]} {
  fail "[llength $missing] cells have no class, first [lindex $missing 0]"
}

# Add the clock nets driven by ports, whose switching power no cell carries
foreach port {clk jtag_tck} {
  set net [get_nets $port]
  set wire [$net wire_capacitance $scene max]
  set load_cap [$net pin_capacitance $scene max]
  lassign [get_property [get_ports $port] activity] density duty origin
  set uncounted [expr {0.5 * ($wire + $load_cap) * $supply_v * $supply_v * $density}]
  dict set caps port_$port [list $wire $load_cap $uncounted 1]
}

# Check that the classes add up to the design's power
lassign [sta::design_power $scene] internal switching leakage total
set sum 0.0
dict for {kind entry} $sums {
  set sum [expr {$sum + [lindex $entry 3]}]
}
if {abs($sum - $total) > 1e-4 * $total} {
  fail "the classes add up to $sum W, the design to $total W"
}
report_power

# Write the sums
set file [open $::env(BREAKDOWN_OUT) w]
puts $file "total\t$internal\t$switching\t$leakage\t$total"
dict for {kind entry} $sums {
  puts $file "class\t$kind\t[join $entry \t]"
}
dict for {key watts} $groups {
  puts $file "group\t[join [split $key |] \t]\t$watts"
}
dict for {kind entry} $caps {
  puts $file "cap\t$kind\t[join $entry \t]"
}
dict for {kind entry} $balance {
  puts $file "balance\t$kind\t[join $entry \t]"
}
close $file
puts [format "power_breakdown: \[%s %s\] %.3f mW over %d classes, written to %s" $stage $load [expr {$total * 1e3}] \
  [dict size $sums] $::env(BREAKDOWN_OUT)]
exit 0
