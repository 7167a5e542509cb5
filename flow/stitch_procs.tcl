# Scan stitching procedures shared by the levels

# Remove a net that nothing reads, its drivers, and whatever fed only them
proc remove_unread {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "  removed [[$driver getMaster] getName] [$driver getName]"
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Fail on an endpoint that the constraints leave untimed
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set messages [sta::redirect_string_end]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "unconstrained endpoints remain"
  }
}
