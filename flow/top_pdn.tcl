# Top level power grid

read_db $::env(BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect cell, tile and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the rail width from the tap cell's supply pin
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
foreach pin [[$tap findMTerm VDD] getMPins] {
  foreach box [$pin getGeometry] {
    set rail_width [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  }
}
puts "Rail width $rail_width um"

# Lay rails along the spine's rows
# The M9 straps are the unit's supply pins, so that its abstract gives the integrator both supplies.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Lay M5 and M6 straps in the spine, as in the tile, which stop at the tiles' edges
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M5 M6}

# Lay M7 straps over the whole die
# Vias from M6 get a cut pitch of their own, because the default arrays break the V6 spacing rule.
lassign $::env(PDN_STRAP_M7) width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lay bumps on a grid centred on the die, VDD and VSS alternating
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch $::env(BUMP_PITCH_UM)
set columns [expr {round([$die dx] / double($dbu) / $bump_pitch)}]
set bump_rows [expr {round([$die dy] / double($dbu) / $bump_pitch)}]
set x0 [expr {([$die dx] / double($dbu) - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {([$die dy] / double($dbu) - ($bump_rows - 1) * $bump_pitch) / 2}]

# Lay the M8 mesh
lassign $::env(PDN_MESH_M8) width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M7 M8}

# Lay the M9 mesh with a VDD and VSS pair on each side of every bump column, so that
# each bump's pad covers two straps of its own net whichever net it carries
# Vias from M8 to M9 get a cut pitch of their own, because the default arrays break the deck's rules.
lassign $::env(PDN_MESH_M9) width spacing pitch
set pair_centre [expr {$x0 + $pitch / 2 - [$core xMin] / double($dbu) - ($width + $spacing) / 2}]
set offset [expr {fmod($pair_centre, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 supply pins to the M7 straps over them
define_pdn_grid -macro -cells tmu_tile -name tiles -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 supply pins to M5 straps across them
define_pdn_grid -macro -cells fakeram_256x64 -name srams -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Check both supplies
# Sign-off takes the bumps over the M9 pins as the power sources.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Collect the M9 straps of each supply
set straps(VDD) {}
set straps(VSS) {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Feed each supply at the points of its own M9 straps under each bump's pad
set half_pad [expr {$::env(BUMP_SIZE_UM) / 2.0}]
set sources(VDD) {}
set sources(VSS) {}
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x $y]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap xl yl xh yh
      set center [expr {($xl + $xh) / 2.0 / $dbu}]
      if {abs($center - $x) > $half_pad} {
        continue
      }
      foreach dy [list -$half_pad 0 $half_pad] {
        set point_y [expr {$y + $dy}]
        if {$point_y * $dbu >= $yl && $point_y * $dbu <= $yh} {
          lappend sources($net) [format {["M9", %.3f, %.3f]} $center $point_y]
          incr fed
        }
      }
    }
    if {!$fed} {
      error "the $net bump at ($x, $y) lies over no $net strap"
    }
  }
}
puts [format "Bumps: %d columns by %d rows, %.1f um apart, first at (%.3f, %.3f)" \
  $columns $bump_rows $bump_pitch $x0 $y0]

# Write the feed points for the sign-off configuration's power table
set file [open $::env(BUILD)/power_sources.toml w]
puts $file "\[power.sources\]"
foreach name {VDD VSS} {
  puts $file "$name = \["
  puts $file "  [join $sources($name) ",\n  "]"
  puts $file "\]"
  puts "Feed points: [llength $sources($name)] on $name"
}
close $file
set file [open $::env(BUILD)/reports/bumps.txt w]
foreach bump $bumps {
  puts $file [format "%s %.3f %.3f" {*}$bump]
}
close $file

write_db $::env(BUILD)/3_pdn.odb
