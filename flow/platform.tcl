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
