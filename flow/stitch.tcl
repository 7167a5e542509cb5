# Scan chain stitching

source $::env(FLOW)/platform.tcl
source $::env(FLOW)/stitch_procs.tcl
read_db $::env(BUILD)/5_1_global.odb
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect scan flops and the synchronizer stages that no chain may end on
set flops {}
set first_stages {}
set sync_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[string match DFF* $master]} {
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        lappend first_stages $inst
        break
      }
    }
  }
}

# Treat whatever a first stage feeds, directly or through one gate, as a later synchronizer stage
foreach first $first_stages {
  foreach load [[[$first findITerm QN] getNet] getITerms] {
    set gate [$load getInst]
    lappend sync_stages $gate
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach next [[$output getNet] getITerms] {
          lappend sync_stages [$next getInst]
        }
      }
    }
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}


# Cut the core into one band per chain with equal flop counts, south to north
set flops [lsort -integer -index 2 $flops]
set core [$block getCoreArea]
set lane_height [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  # Order the band in lanes of five rows, alternating west and east
  set ordered {}
  foreach entry $band {
    set lane [expr {([lindex $entry 2] - [$core yMin]) / $lane_height}]
    set key [expr {$lane % 2 ? -[lindex $entry 1] : [lindex $entry 1]}]
    lappend ordered [list [lindex $entry 0] $lane $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set order {}
  foreach entry $ordered {
    lappend order [lindex $entry 0]
  }

  # Keep a synchronizer stage off the end of the chain
  if {[lindex $order end] in $sync_stages} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Connect scan in, each flop to the next, and the last flop to scan out
  set port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::env(SCAN_IN)\[$chain\]"]
    $port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net

  # Remove what drove scan out before, now that nothing reads it
  if {$old ne "NULL"} {
    remove_unread $old
  }
  puts [format "Chain %d: %d flops, %s to %s" $chain $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts "Stitched $count scan flops into $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# Fail on an endpoint that the constraints leave untimed, now that every scan input is driven
apply_platform_settings
read_sdc $::env(SDC_FILE)
check_constrained

write_db $::env(BUILD)/5_2_stitch.odb
