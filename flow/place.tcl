# Global placement

source $::env(FLOW)/platform.tcl
read_db $::env(BUILD)/4_scan.odb
apply_platform_settings
set block [ord::get_db_block]

# Read the constraints, failing on any name that matches nothing
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  error "the constraints name objects that do not exist"
}

# Fail on a cell supply pin left off the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are unconnected"
}

# Fail on a macro that is not fixed inside the die
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] is not fixed inside the die"
    }
  }
}

# Spread cells with timing and routing weights
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Report and save
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(BUILD)/5_1_global.odb
