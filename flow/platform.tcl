# ASAP7 timing views and parasitics

set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212

# Load the slow and fast corners
define_corners SS FF
foreach lib $::env(LIBS_SS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner FF $lib
}

# Load the views of macros and hardened levels
if {[info exists ::env(MACRO_LIBS_SS)]} {
  foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(MACRO_LIBS_FF) {
    read_liberty -corner FF $lib
  }
}

# Set cell choices and wire figures once the design is loaded
proc apply_platform_settings {} {
  foreach cell $::env(DONT_USE_CELLS) {
    if {![string match SDF* $cell]} {
      set_dont_use [get_lib_cells -quiet $cell]
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Lay tracks on the kit's pitches once the floorplan is made
# M2 has seven tracks in each 0.27 um row.
proc make_kit_tracks {} {
  foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
  } {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}
