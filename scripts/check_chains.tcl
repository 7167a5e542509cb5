# Top level scan chain check

source scripts/check_procs.tcl
set database $::env(BUILD)/5_4_place.odb
set settings_file $::env(BUILD)/settings.tcl
set chain_file $::env(BUILD)/reports/chains.txt

# Read the flow settings, both placed databases and the chain file
if {![file exists $settings_file]} {
  puts "check: FAILED, $settings_file is missing"
  exit 1
}
source $settings_file
set tile_database $settings(SCAN_TILE_DB)
foreach file [list $database $tile_database $chain_file] {
  if {![file exists $file]} {
    puts "check: FAILED, $file is missing"
    exit 1
  }
}
puts "check: reading $settings_file, $database, $tile_database and $chain_file"
source $::env(FLOW)/platform.tcl
read_db $database
apply_platform_settings
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_database
set tile_block [[$tile_db getChip] getBlock]
set scan_in $settings(SCAN_IN)
set scan_out $settings(SCAN_OUT)
check "chain count setting" {$settings(SCAN_CHAINS) == 72} $settings(SCAN_CHAINS)

# List the first few names of a group, if any
proc first_names {names} {
  return [expr {[llength $names] ? " ([join [lrange $names 0 2] {, }])" : ""}]
}

# Follow a net through buffers and inverters to the scan inputs and scan out ports that it reaches
proc scan_loads {net inverted} {
  global scan_in scan_out
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin "[$master getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    } elseif {[string match SDFH*/SI $pin] || [string match DLL*/D $pin]
        || ([$master isBlock] && [string match "$scan_in\\\[*" [[$iterm getMTerm] getName]])} {
      lappend found [list pin $iterm $inverted]
    }
  }
  return $found
}

# Walk from a net through scan flops and latches to a scan out port or a tile's scan input
proc walk {net} {
  set cells {}
  set inverted 0
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      return [list $cells [list fork [llength $loads]]]
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      return [list $cells [list port [$object getName] $inverted]]
    }
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $cells [list tile $inst [[$object getMTerm] getName] $inverted]]
    }
    if {[lsearch -exact [lmap cell $cells {lindex $cell 0}] $inst] >= 0} {
      return [list $cells [list loop [$inst getName]]]
    }
    lappend cells [list $inst $inverted]
    set output [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Q"}]
    set inverted [expr {$inverted ^ ($output eq "QN")}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      return [list $cells [list open [$inst getName]]]
    }
  }
}

# Name the clock at a cell's clock pin
proc clock_of {inst} {
  set names [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_property $clock name}]
  return [expr {[llength $names] == 1 ? [lindex $names 0] : "none"}]
}

# Tell whether a flop is a synchronizer stage, by name or because a flop outside scan feeds it
proc sync_stage {inst} {
  global settings
  foreach pattern [concat $settings(SCAN_SYNC_STAGES) *first_stage*] {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Trace the tile's own chains in its database
set tile_chains {}
set tile_flops 0
set tile_visited [dict create]
foreach inst [$tile_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr tile_flops
  }
}
for {set chain 0} {[$tile_block findBTerm "$scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [walk [[$tile_block findBTerm "$scan_in\[$chain\]"] getNet]] cells end
  foreach cell $cells {
    dict incr tile_visited [lindex $cell 0]
  }
  set ends [expr {[lrange $end 0 1] eq [list port "$scan_out\[$chain\]"]}]
  lappend tile_chains [list $cells $ends]
  puts "check: tile chain $chain has [llength $cells] flops, ends at [lrange $end 0 1]"
}
set tile_chain_count [llength $tile_chains]
set tile_broken [lsearch -all -index 1 $tile_chains 0]
check "tile chains" {$tile_chain_count > 0 && [llength $tile_broken] == 0 && [dict size $tile_visited] == $tile_flops} \
  "$tile_chain_count chains, [dict size $tile_visited] of $tile_flops tile scan flops, broken: [expr {[llength $tile_broken] ? $tile_broken : {none}}]"

# Find the tiles by index
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$tile_block getName] && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
check "tiles" {[dict size $tiles] * $tile_chain_count == $settings(SCAN_CHAINS)} \
  "[dict size $tiles] tiles of $tile_chain_count chains"

# Walk each chain from scan in through its tile to scan out
set visited [dict create]
set lengths {}
set broken {}
set misplaced {}
set lockups 0
set missing_lockups {}
set sync_ends {}
set file_chains [dict create]
for {set chain 0} {$chain < $settings(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "$scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken $chain
    puts "check: chain $chain has no scan in"
    continue
  }
  lassign [walk [$port getNet]] cells end
  set flops 0
  set previous {}
  set names {}
  foreach cell $cells {
    set inst [lindex $cell 0]
    dict incr visited $inst
    lappend names [string map {\\ {}} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops

      # Find the clock changes and whether a latch of the launching clock stands between
      if {$previous ne "" && [clock_of $inst] ne [clock_of [lindex $previous 0]]} {
        if {[lindex $previous 1] eq ""} {
          lappend missing_lockups "$chain:[$inst getName]"
        }
      }
      set previous [list $inst {}]
    } elseif {[[$inst getMaster] getName] eq $settings(SCAN_LOCKUP_CELL) && $previous ne ""
        && [clock_of $inst] eq [clock_of [lindex $previous 0]]} {
      lset previous 1 $inst
      incr lockups
    } else {
      lappend missing_lockups "$chain:[$inst getName] is no lockup latch of the launching clock"
    }
  }

  # Enter the tile whose chain this is, through a lockup latch
  set expected [list [dict get $tiles [expr {$chain / $tile_chain_count}]] "$scan_in\[[expr {$chain % $tile_chain_count}]\]"]
  lassign $end kind tile pin
  set length $flops
  set out {}
  if {$kind ne "tile"} {
    lappend broken $chain
  } elseif {[list $tile $pin] ne $expected} {
    lappend misplaced "$chain:[$tile getName]/$pin"
  } else {
    if {$previous eq "" || [lindex $previous 1] eq ""} {
      lappend missing_lockups "$chain:[$tile getName]/$pin"
    }
    regexp {\[(\d+)\]} $pin -> tile_chain
    lassign [lindex $tile_chains $tile_chain] tile_cells tile_complete
    incr length [llength $tile_cells]
    if {!$tile_complete} {
      lappend broken $chain
    }
    if {[llength $tile_cells] && [sync_stage [lindex $tile_cells end 0]]} {
      lappend sync_ends $chain
    }

    # Leave the tile for the scan out of the same index
    lassign [walk [[$tile findITerm "$scan_out\[$tile_chain\]"] getNet]] rest end
    set out [lrange $end 0 1]
    if {[llength $rest] || $out ne [list port "$scan_out\[$chain\]"]} {
      lappend broken $chain
    }
    lappend names [format "%s %s" [string map {\\ {}} [$tile getName]] $tile_chain]
  }
  dict set file_chains $chain [list $length $names]
  if {[lsearch -exact $broken $chain] < 0 && [lsearch -glob $misplaced "$chain:*"] < 0} {
    lappend lengths $length
  }
  puts [format "check: chain %d has %d top flops and %d latches, %s %s, %d flops in all, ends at %s" \
    $chain $flops [expr {[llength $cells] - $flops}] [expr {$kind eq "tile" ? [$tile getName] : $kind}] \
    [expr {$kind eq "tile" ? $pin : [lrange $end 1 end]}] $length [expr {[llength $out] ? [lindex $out 1] : "no port"}]]
}
check "chains" {[llength $broken] == 0 && [llength $misplaced] == 0} \
  "broken: [expr {[llength $broken] ? [lsort -integer -unique $broken] : {none}}], entering the wrong tile chain: [expr {[llength $misplaced] ? $misplaced : {none}}]"

# Hold every flop to exactly one chain, except the listed exclusions, which must be the TAP's or synchronizer first stages
set scan_flops 0
set unchained {}
set repeated {}
set unlisted {}
set wrongly_excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $visited $inst]} {
      lappend unchained $name
    } elseif {[dict get $visited $inst] > 1} {
      lappend repeated $name
    }
  } elseif {[string match DFF* $master]} {
    set excluded 0
    foreach pattern $settings(SCAN_EXCLUDE) {
      set excluded [expr {$excluded || [string match $pattern $name]}]
    }
    if {!$excluded} {
      lappend unlisted $name
    } elseif {[clock_of $inst] ne "tck" && ![string match *first_stage* $name]} {
      lappend wrongly_excluded $name
    }
  }
}
check "scan flops" {$scan_flops > 0 && [llength $unchained] == 0 && [llength $repeated] == 0} \
  "$scan_flops top scan flops, [llength $unchained] on no chain[first_names $unchained], [llength $repeated] on more than one[first_names $repeated]"
check "exclusions" {[llength $unlisted] == 0 && [llength $wrongly_excluded] == 0} \
  "[llength $unlisted] flops outside scan and unlisted[first_names $unlisted], [llength $wrongly_excluded] listed but neither tck nor first stage[first_names $wrongly_excluded]"

# Hold scan enable on every scan flop
proc enable_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[enable_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend found $inst
    }
  }
  return $found
}
set unenabled [expr {$scan_flops - [llength [lsort -unique [enable_loads [[$block findBTerm $settings(SCAN_ENABLE)] getNet]]]]}]
check "scan enable" {$unenabled == 0} "$unenabled scan flops without $settings(SCAN_ENABLE) on SE"

# Hold chains to lockup latches, balance and ends
check "lockup latches" {[llength $missing_lockups] == 0} \
  "$lockups in place, missing: [expr {[llength $missing_lockups] ? [lrange $missing_lockups 0 4] : {none}}]"
# Judge the balance on the chains that are whole
set mean [expr {[llength $lengths] ? [::tcl::mathop::+ {*}$lengths] / double([llength $lengths]) : 0.0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
check "chain balance" {[llength $lengths] && $longest <= 1.03 * $mean} [format "%d whole chains of %d to %d flops, mean %.1f, longest %.2f%% over" \
  [llength $lengths] $shortest $longest $mean [expr {$mean > 0 ? 100.0 * ($longest - $mean) / $mean : 0.0}]]
check "chain ends" {[llength $sync_ends] == 0} \
  "chains ending on a synchronizer stage: [expr {[llength $sync_ends] ? $sync_ends : {none}}]"

# Compare the chain file with the database
set mismatched {}
set listed [dict create]
set current {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) .* length (\d+) .* tile (\S+) tile_chain (\d+)} $line -> chain length tile tile_chain]} {
    dict set listed $chain [list $length {}]
    set current $chain
  } elseif {[regexp {^tile_chain} $line]} {
    set current {}
  } elseif {[regexp {^  (flop|lockup) +\S+ +(\S+)} $line -> kind name] && $current ne ""} {
    dict set listed $current [list [lindex [dict get $listed $current] 0] [concat [lindex [dict get $listed $current] 1] [list $name]]]
  } elseif {[regexp {^  tile +\d+ +(\S+) \S+\[(\d+)\]} $line -> tile tile_chain] && $current ne ""} {
    dict set listed $current [list [lindex [dict get $listed $current] 0] [concat [lindex [dict get $listed $current] 1] [list "$tile $tile_chain"]]]
  }
}
close $handle
dict for {chain entry} $file_chains {
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne $entry} {
    lappend mismatched $chain
  }
}
check "chain file" {[llength $mismatched] == 0 && [dict size $listed] == $settings(SCAN_CHAINS)} \
  "[dict size $listed] chains listed, differing from the database: [expr {[llength $mismatched] ? [lrange $mismatched 0 9] : {none}}]"

finish
