# Parasitic extraction of a routed level

# Extract with the kit's rules
# The rules hold no via resistance, so the cuts first take the platform's figures, given there in kilohms.
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
      set layer [$tech findLayer $via]
      if {$layer ne "NULL"} {
        $layer setResistance [expr {$kilohms * 1000.0}]
      }
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
