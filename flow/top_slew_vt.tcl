# Top level low-Vt swap of slew drivers

set build $::env(BUILD)
set corner $::env(REPAIR_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212

# Load one corner on the stage's extracted wires
define_corners $corner
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty -corner $corner $lib
}
read_db $build/$::env(REPAIR_INPUT).odb
read_spef $::env(REPAIR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# List the pins over the slew limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# Find the driver of each such pin
set drivers {}
set violators [slew_violators]
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "SLEW $name: a port, no driver to swap"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "SLEW $name: no single driver"
    continue
  }
  set cell [get_cells -of_objects $driver]
  dict set drivers [get_full_name $cell] $cell
}

# Swap each driver to the low-Vt cell of the same size
# Both Vts share the outline and the pins, so the routed wires and their extraction stay valid, while a
# larger size would move pins and need new routing.
set swapped 0
dict for {name cell} $drivers {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    puts "SLEW $name: dont_touch, left"
    continue
  }
  if {![regsub {_R$} $master _L low] || [get_lib_cells -quiet */$low] eq ""} {
    puts "SLEW $name: no low-Vt cell for $master"
    continue
  }
  replace_cell $cell $low
  puts "SLEW $name: $master to $low"
  incr swapped
}
puts "SLEW at $corner: [llength $violators] pins over the limit before, $swapped drivers swapped,\
  [llength [slew_violators]] pins over the limit after"
write_db $build/$::env(REPAIR_OUTPUT).odb
