# Clock tree synthesis

source $::env(FLOW)/backend.tcl
load_stage 5_4_place
read_sdc $::env(SDC_FILE)

# Size the clock gates up, because each drives its subtree's root and its delay adds to every register's insertion
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_SIZE)]
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Build the tree from the root gate down through the entry gates, with as many levels on every branch
# Timing repair inside the builder is left out, because port budgets must first follow the tree.
# CTS_CLUSTERING holds the builder's clustering options of the level, if any.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets {*}[expr {[info exists ::env(CTS_CLUSTERING)] ? $::env(CTS_CLUSTERING) : ""}]
report_cts -out_file $reports/cts.rpt

# Take out the builder's buffers between the clock port and the root gate
# The builder gives the root gate, its one sink on the port's net, two buffers of its own, 55 ps at SS
# ahead of every gated register of the level. The level above drives the port with a buffer of its
# trunk, so these only add insertion, and the insertion of the whole unit follows the tile's: the
# AXI4-Lite reset input's window at the top is short by the derate on that insertion (runs, "Top clock
# balance on routed wires", "Unit clock insertion for the AXI4-Lite reset window"). The delay chain of
# the ungated registers is then cut back below.
if {$::env(CTS_DIRECT_ROOT_GATE)} {
  set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
  set direct {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    while {[string match clkbuf_* [$inst getName]]} {
      lappend direct [$inst getName]
      set loads {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] || [$load getIoType] eq "INPUT"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        error "builder buffer [$inst getName] on the port's branch drives [llength $loads] pins, not one"
      }
      set inst [[lindex $loads 0] getInst]
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      error "the port's buffered branch ends at [$inst getName], not at the root gate"
    }
    puts "Root gate [$inst getName] fed from the port through [llength $direct] builder buffers: $direct"
  }
  if {![llength $direct]} {
    error "no builder buffer between the clock port and the root gate"
  }
  remove_buffers {*}[lmap name $direct {get_cells $name}]
  puts "Removed [llength $direct] buffers between the clock port and the root gate"

  # Below the root gate, the builder's tree of the gated branch starts with one buffer that drives only
  # the next level's two buffers; where CTS_BELOW_ROOT_GATE is set, the gate, sized to CTS_ROOT_GATE_CELL,
  # drives that level itself
  if {$::env(CTS_BELOW_ROOT_GATE)} {
    set gate ""
    foreach iterm [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "no root gate on the clock port's net"
    }
    set below {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $gate || ![string match clkbuf_0_* [$inst getName]]} {
        continue
      }
      set next [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
      }]
      set buffers [lmap i $next {expr {[string match clkbuf_* [$i getName]] ? $i : [continue]}}]
      if {[llength $next] <= 2 && [llength $buffers] == [llength $next]} {
        lappend below [$inst getName]
      }
    }
    if {[llength $below] != 1} {
      error "expected one builder buffer below the root gate [$gate getName] that drives only buffers, found [llength $below]"
    }
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_GATE_CELL)]
    # Name the buffer by its timing object, since a bracketed name matches nothing as a pattern and
    # remove_buffers with no instance removes every buffer of the design
    set target [$block findInst [lindex $below 0]]
    set cell [lmap c [get_cells clkbuf_0_*] {expr {[sta::sta_to_db_inst $c] eq $target ? $c : [continue]}}]
    if {[llength $cell] != 1} {
      error "no timing cell named [lindex $below 0]"
    }
    remove_buffers $cell
    puts "Removed $below below the root gate, which is now $::env(CTS_ROOT_GATE_CELL)"
  }
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
read_constraints
report_stage cts_built

# Rebuild the builder's delay chain from the small buffers that give the same delay
# The chain balances the registers on the root gate's own output against the entry gates' subtrees, and
# as 20 BUFx12f it took half of the unit's idle power (run "Power breakdown of the loads"). The small
# buffers are slower, so the chain is cut back from its end until those registers are on time again.

# Give each chain, named by its last buffer, the latest arrival of the registers behind it against the mean
proc chain_lateness {} {
  lassign [::clock_arrival::measure $::env(CLOCK_PORT)] name pins means
  set lateness {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match delaybuf_* [$inst getName]]} {
        set late [expr {1e12 * ([dict get $corners SS] - [dict get $means SS])}]
        set chain [$inst getName]
        if {![dict exists $lateness $chain] || [dict get $lateness $chain] < $late} {
          dict set lateness $chain $late
        }
        break
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $lateness
}
set small [[ord::get_db] findMaster $::env(DELAY_BUFFER_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    $inst swapMaster $small
    incr swapped
  }
}
estimate_parasitics -placement
set lateness [chain_lateness]
dict for {last late} $lateness {
  puts [format "Delay chain ending at %s: %d buffers swapped to %s, registers behind it up to %.1f ps after the mean at SS" \
    $last $swapped $::env(DELAY_BUFFER_CELL) $late]
}
set removed 0
while {1} {
  set cut {}
  dict for {last late} $lateness {
    set driver [[[[ord::get_db_block] findInst $last] findITerm A] getNet]
    set above [[$driver getFirstOutput] getInst]
    if {$late > $::env(LEAF_LEAD_PS) / 2.0 && [string match delaybuf_* [$above getName]]} {
      lappend cut $last
    }
  }
  if {![llength $cut]} {
    break
  }
  remove_buffers {*}$cut
  incr removed [llength $cut]
  estimate_parasitics -placement
  set lateness [chain_lateness]
}
dict for {last late} $lateness {
  puts [format "Delay chain ending at %s: %d buffers removed in all, registers behind it up to %.1f ps after the mean at SS" \
    $last $removed $late]
}
detailed_placement
estimate_parasitics -placement

# Bring registers clocked well ahead of the mean up to it
balance_early_leaves $::env(LEAF_LEAD_PS) $::env(LEAF_DELAY_BUFFER) 12
report_stage cts_balanced

# Repair setup and hold at both corners with margins for extraction and the level above
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
  -repair_tns 100 -verbose

# Legalize the repairs and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage cts
write_db $::env(BUILD)/6_1_cts.odb
