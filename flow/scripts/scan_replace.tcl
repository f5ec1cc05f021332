# Each flop is rebuilt as its scan twin (df* to sdf*, edf* to sedf*) under the same name. odb
# cannot swap masters with a different pin count, so the instance is recreated.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "Port scan_en has no net."
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set replaced 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set master_name [regsub {__(e?df)} [[$inst getMaster] getName] {__s\1}]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "No scan cell $master_name for $name."
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}

puts "Scan replace: $replaced flops replaced, [llength $kept] kept"
foreach name $kept {
  puts "  kept $name"
}
