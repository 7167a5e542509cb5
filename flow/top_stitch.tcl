# Top level scan chain stitching

source $::env(FLOW)/platform.tcl
source $::env(FLOW)/stitch_procs.tcl
read_db $::env(BUILD)/5_1_global.odb
apply_platform_settings
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  error "no lockup latch cell $::env(SCAN_LOCKUP_CELL)"
}

# Return the cell inputs and output ports that a net reaches through buffers and inverters,
# each with whether the value arrives inverted
proc reached {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    } else {
      lappend found [list pin $iterm $inverted]
    }
  }
  return $found
}

# Walk a chain from a net through scan flops (SI to QN) and latches (D to Q) until it reaches
# a scan out port or a block's scan input; return the cells with the inversion at their scan
# input, and the end
proc walk {net} {
  set cells {}
  set inverted 0
  while {1} {
    set loads {}
    foreach load [reached $net $inverted] {
      lassign $load kind object
      if {$kind eq "port"} {
        set scan [string match "$::env(SCAN_OUT)\\\[*" [$object getName]]
      } else {
        set master [[$object getInst] getMaster]
        set pin [[$object getMTerm] getName]
        set scan [expr {[string match SDFH*/SI "[$master getName]/$pin"] || [string match DLL*/D "[$master getName]/$pin"]
          || ([$master isBlock] && [string match "$::env(SCAN_IN)\\\[*" $pin])}]
      }
      if {$scan} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return [list $cells [list broken [llength $loads]]]
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      return [list $cells [list port [$object getName] $inverted]]
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list $cells [list block $inst $pin $inverted]]
    }
    lappend cells [list $inst $inverted]
    switch -glob "[[$inst getMaster] getName]/$pin" {
      SDFH*/SI {set output QN; set inverted [expr {!$inverted}]}
      DLL*/D {set output Q}
      default {return [list $cells [list broken $pin]]}
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      return [list $cells [list broken open]]
    }
  }
}

# Name the clock that reaches a pin, failing unless exactly one does
proc clock_of {pin_name} {
  set names [lmap clock [get_property [get_pins $pin_name] clocks] {get_property $clock name}]
  if {[llength $names] != 1} {
    error "$pin_name is clocked by [llength $names] clocks ($names)"
  }
  return [lindex $names 0]
}


# Trace the tile's own chains in its placed database
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(SCAN_TILE_DB)
set tile_block [[$tile_db getChip] getBlock]
set tile_chains {}
for {set chain 0} {[$tile_block findBTerm "$::env(SCAN_IN)\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [walk [[$tile_block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]] cells end
  if {[lrange $end 0 1] ne [list port "$::env(SCAN_OUT)\[$chain\]"]} {
    error "tile chain $chain does not reach its scan out ($end)"
  }
  lappend tile_chains [list $cells [lindex $end 2]]
  puts "Tile chain $chain: [llength $cells] flops"
}

# Find the tiles, and the clock that the chains end in
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$tile_block getName]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] * [llength $tile_chains] != $chains} {
  error "[llength $tiles] tiles of [llength $tile_chains] chains do not make $chains chains"
}
set tile_clock [clock_of "[[lindex $tiles 0 1] getName]/clk"]

# Collect the scan flops with their places and clocks
set flops {}
set domain_count [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set clock [clock_of "[$inst getName]/CLK"]
  dict incr domain_count $clock
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}
puts "Scan flops: [llength $flops] ([join [lmap {clock count} $domain_count {format "%s %d" $clock $count}] {, }])"

# Size each top segment so that segment and tile chain together give the mean length; the
# flops left over go one each to the chains with the shortest tile chains
set tile_lengths [lmap entry $tile_chains {llength [lindex $entry 0]}]
set total [expr {[llength $flops] + [llength $tiles] * [::tcl::mathop::+ {*}$tile_lengths]}]
set mean [expr {$total / $chains}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile_length [lindex $tile_lengths [expr {$chain % [llength $tile_chains]}]]
  set segment($chain) [expr {$mean - $tile_length}]
  lappend order [list $chain $tile_length]
}
foreach entry [lrange [lsort -integer -index 1 [lsort -integer -index 0 $order]] 0 [expr {$total % $chains - 1}]] {
  incr segment([lindex $entry 0])
}
foreach chain [array names segment] {
  if {$segment($chain) < 1} {
    error "chain $chain gets no top flop"
  }
}

# Pair each column of tiles with a run of strips west to east, alternating north and south tiles,
# so that each strip ends on the side of the tile whose chain it feeds
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns [dict create]
foreach entry $tiles {
  lassign $entry index inst
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list $index [expr {[$box yMin] > $middle_y}]]
}
set strips {}
foreach x [lsort -integer [dict keys $columns]] {
  set column [lsort -integer -index 1 -decreasing [dict get $columns $x]]
  for {set chain 0} {$chain < [llength $tile_chains]} {incr chain} {
    foreach entry $column {
      lassign $entry index north
      lappend strips [list [expr {$index * [llength $tile_chains] + $chain}] $north]
    }
  }
}

# Cut the flops, sorted west to east, into one strip per chain
set flops [lsort -integer -index 1 $flops]
set start 0
set latches 0
set domain_latches 0
foreach strip $strips {
  lassign $strip chain north
  set length $segment($chain)
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set tile [lindex $tiles [expr {$chain / [llength $tile_chains]}] 1]
  set tile_chain [expr {$chain % [llength $tile_chains]}]

  # Order the strip towards its tile, with flops of the tile's clock last, so that a strip
  # changes clock at most once
  set ordered {}
  foreach entry $band {
    lassign $entry inst x y clock
    lappend ordered [list $inst [expr {$clock eq $tile_clock}] [expr {$north ? $y : -$y}] $clock]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  # Connect scan in to the first flop and each flop to the next
  set port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::env(SCAN_IN)\[$chain\]"]
    $port connect $net
  }
  set previous {}
  set lockups {}
  foreach entry [concat $ordered [list [list $tile 0 0 $tile_clock]]] {
    lassign $entry inst rank key clock

    # Insert a lockup latch where the clock changes and before the tile, clocked by the
    # launching flop's clock. The latch is transparent while that clock is low, so a bit launched
    # at a rising edge passes only at the falling edge, and the capturing flop gains half a period
    # of hold margin, more than the skew between the two clock trees can take away.
    if {$previous ne "" && ($inst eq $tile || $clock ne [lindex $previous 1])} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_[llength $lockups]"]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "[$latch getName]_scan"]
      [$latch findITerm Q] connect $net
      lappend lockups [$latch getName]
      incr latches
      if {$inst ne $tile} {
        incr domain_latches
      }
    }
    if {$inst eq $tile} {
      break
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [list $inst $clock]
  }

  # Replace the tie on the tile's scan input by the chain
  set tile_in [$tile findITerm "$::env(SCAN_IN)\[$tile_chain\]"]
  set old [$tile_in getNet]
  $tile_in disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  $tile_in connect $net

  # Drive scan out from the tile's scan output in place of its tie
  set port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  set net [odb::dbNet_create $block [$port getName]]
  if {$net eq "NULL"} {
    error "net [$port getName] is still in use"
  }
  $port connect $net
  [$tile findITerm "$::env(SCAN_OUT)\[$tile_chain\]"] connect $net
  puts [format "Chain %d: %d top flops, %d lockup latches, %s chain %d" \
    $chain $length [llength $lockups] [$tile getName] $tile_chain]
}
if {$start != [llength $flops]} {
  error "$start of [llength $flops] scan flops stitched"
}
global_connect
puts "Lockup latches: $latches, $domain_latches of them at a change of clock"

# Write the chain definitions from the stitched netlist
proc cell_line {kind position inst inverted clock} {
  return [format "  %-6s %4s  %-48s %-20s %-44s %-9s %d" $kind $position [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [string map {\\ {}} [[[$inst findITerm CLK] getNet] getName]] $clock $inverted]
}
set file [open $::env(BUILD)/reports/chains.txt w]
puts $file "# Scan chains of $::env(DESIGN)"
puts $file "# Shift order from scan in; invert is 1 where a cell receives the complement of the bit at scan in."
puts $file "# Lockup latches take no shift cycle. Tile chains are listed once, after the top chains, with invert"
puts $file "# counted from the tile's scan in, and each top chain's tile line gives the invert at its entry."
puts $file "#   kind   position  cell  master  clock net  clock  invert"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [walk [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]] cells end
  lassign $end kind tile pin tile_inverted
  if {$kind ne "block"} {
    error "chain $chain reaches no tile ($end)"
  }
  regexp {\[(\d+)\]} $pin -> tile_chain
  lassign [lindex $tile_chains $tile_chain] tile_cells tile_out_inverted
  lassign [walk [[$tile findITerm "$::env(SCAN_OUT)\[$tile_chain\]"] getNet]] rest end
  if {[llength $rest] || [lrange $end 0 1] ne [list port "$::env(SCAN_OUT)\[$chain\]"]} {
    error "chain $chain does not leave [$tile getName] for its scan out ($end)"
  }
  set out_inverted [expr {$tile_inverted ^ $tile_out_inverted ^ [lindex $end 2]}]
  set lines {}
  set position 0
  set lockups 0
  foreach entry $cells {
    lassign $entry inst inverted
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend lines [cell_line flop [incr position] $inst $inverted [clock_of "[$inst getName]/CLK"]]
    } else {
      lappend lines [cell_line lockup - $inst $inverted [clock_of "[$inst getName]/CLK"]]
      incr lockups
    }
  }
  set length [expr {$position + [llength $tile_cells]}]
  lappend lengths $length
  puts $file [format "chain %d in %s\[%d\] out %s\[%d\] length %d top %d lockup %d tile %s tile_chain %d" \
    $chain $::env(SCAN_IN) $chain $::env(SCAN_OUT) $chain $length $position $lockups \
    [string map {\\ {}} [$tile getName]] $tile_chain]
  puts $file [join $lines \n]
  puts $file [format "  tile   %4d  %s %s\[%d\] to %s\[%d\], %d flops, entered with invert %d" [expr {$position + 1}] \
    [string map {\\ {}} [$tile getName]] $::env(SCAN_IN) $tile_chain $::env(SCAN_OUT) $tile_chain [llength $tile_cells] $tile_inverted]
  puts $file [format "  out    %4s  %s\[%d\] invert %d" - $::env(SCAN_OUT) $chain $out_inverted]
}
set tile_index 0
foreach entry $tile_chains {
  lassign $entry tile_cells tile_out_inverted
  puts $file [format "tile_chain %d in %s\[%d\] out %s\[%d\] length %d out_invert %d" $tile_index \
    $::env(SCAN_IN) $tile_index $::env(SCAN_OUT) $tile_index [llength $tile_cells] $tile_out_inverted]
  set position 0
  foreach cell $tile_cells {
    lassign $cell inst inverted
    puts $file [cell_line flop [incr position] $inst $inverted $tile_clock]
  }
  incr tile_index
}
close $file
set mean [expr {[::tcl::mathop::+ {*}$lengths] / double($chains)}]
puts [format "Chains: %d of %d to %d flops, mean %.1f, longest %.2f%% over the mean" $chains \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean \
  [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - $mean) / $mean}]]

# Fail on an endpoint that the constraints leave untimed, now that every scan input is driven
check_constrained

write_db $::env(BUILD)/5_2_stitch.odb
