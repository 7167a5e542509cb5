# Mode constraints of a hand-off view

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set step $::env(VIEW_STEP)
set corners {SS TT FF}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source scripts/sta_procs.tcl

proc fail {message} {
  puts "views: FAIL, $message"
  exit 1
}

if {$step eq "write"} {
  set_thread_count $::env(THREADS)
  suppress_message STA 1111
  suppress_message STA 1212

  # Load every corner with its views, the SRAM's after the cells' because its time unit is 1 ns
  # The SRAM has a typical view only, which every corner reads.
  define_corners {*}$corners
  foreach corner $corners {
    # Read the cells in the Vt flavours that the flow synthesizes with
    foreach library [cell_libraries $corner {RVT LVT}] {
      read_liberty -corner $corner $library
    }
    if {$level eq "tmu_top"} {
      read_liberty -corner $corner $::env(VIEW_SOURCE)/tmu_tile/tmu_tile_$corner.lib
      read_liberty -corner $corner $kit/fakeram_256x64.lib
    }
  }
  read_db $::env(VIEW_SOURCE)/$level/6_final.odb
  check_cell_views timing
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SOURCE)/$level/${level}_$corner.spef
  }
  puts "views: $level read with its parasitics at [join $corners {, }]"

  # Read the mode against the built tree, as the flow's final timing does
  # The port budgets then refer to the register whose clock arrival is nearest the mean at every corner.
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(VIEW_SDC)
  puts "views: wrote $::env(VIEW_SDC) with [llength [all_clocks]] clocks"
  exit 0
}

# Read a written mode back on the hand-off netlist and views at SS, with plain OpenSTA
set views $::env(VIEW_DIR)
suppress_msg 1111 1212
foreach library [cell_libraries SS {RVT LVT}] {
  read_liberty $library
}
if {$level eq "tmu_top"} {
  read_liberty [file dirname $views]/tmu_tile/tmu_tile_SS.lib
  read_liberty $kit/fakeram_256x64.lib
}
read_verilog $views/6_final.v
link_design $level
check_cell_views timing
puts "views: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "views: read $::env(VIEW_SDC), clocks [lmap clock [all_clocks] {get_name $clock}]"
exit 0
