# Scan flop insertion

read_db $::env(BUILD)/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "no port $::env(SCAN_ENABLE)"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable
}

# Replace each flop by its scan twin in place, because the twin has more pins than swapMaster accepts
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    set excluded [expr {$excluded || [string match $pattern $name]}]
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set master [$db findMaster SDFHx${drive}_$suffix]
  $inst rename ${name}_replaced
  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan flops: $swapped replaced, [llength $kept] kept as synchronizer first stages"
foreach name $kept {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "no flop was replaced"
}

global_connect
write_db $::env(BUILD)/4_scan.odb
