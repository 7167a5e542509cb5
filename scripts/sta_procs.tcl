# Procedures of the STA checks

# List the kit's standard-cell libraries of a corner in the given Vt flavours
# A check that edits the sequential libraries names the folder of its copies.
proc cell_libraries {corner flavours {sequential_folder ""}} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {$sequential_folder eq ""} {
    set sequential_folder $kit
  }
  set libraries {}
  foreach vt $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libraries $sequential_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libraries
}

# Read libraries in order, failing on the first that is missing
proc read_libraries {libraries} {
  foreach library $libraries {
    if {![file exists $library]} {
      fail "$library is missing"
    }
    read_liberty $library
  }
}

# Link the top with the tiles as hierarchy, and return the tile instances
proc link_unit {tile_netlist top_netlist tile_count} {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design tmu_top
  set tiles [get_cells -quiet g_tile*]
  if {[llength $tiles] != $tile_count} {
    fail "found [llength $tiles] tile instances in the top, not $tile_count"
  }
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      fail "[get_full_name $tile] is linked as a black box, not as the tile's netlist"
    }
  }
  return $tiles
}

# Check that every cell but taps and fillers has a view of the given kind
proc check_cell_views {kind} {
  set missing {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[$instance liberty_cell] eq "NULL"} {
      set cell [get_property $instance ref_name]
      if {![string match TAPCELL* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
        dict incr missing $cell
      }
    }
  }
  $iterator finish
  if {[dict size $missing]} {
    fail "cells without a $kind view: $missing"
  }
}
