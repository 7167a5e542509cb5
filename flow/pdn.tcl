# Power grid

read_db $::env(BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)

# Take the rail width from the tap cell's supply pin
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
foreach pin [[$tap findMTerm VDD] getMPins] {
  foreach box [$pin getGeometry] {
    set rail_width [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  }
}
puts "Rail width $rail_width um"

# Lay rails along the rows
set previous {}
foreach layer $::env(PDN_RAILS) {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
  if {$previous ne {}} {
    add_pdn_connect -grid core -layers [list $previous $layer]
  }
  set previous $layer
}

# Lay straps over the core and connect each to the layer below
foreach {layer width spacing pitch offset} $::env(PDN_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers [list $previous $layer]
  set previous $layer
}

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(BUILD)/3_pdn.odb
