set failures {}
proc cbu_fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

read_db $::env(FLOW_RESULTS)/$::env(CHECK_ODB)
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-(0351|0363|0366|0367|0368|0473)\]} $sdc_log]
if {$unmatched > 0} {
  cbu_fail "$unmatched SDC objects match nothing"
}

# unconstrained endpoints
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> count]} {
  cbu_fail "$count unconstrained endpoints"
}

# macros: placed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    cbu_fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    cbu_fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    cbu_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      cbu_fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Cells are legal, and sit on the rails, only after detailed placement. At
# global placement the grid is checked with the standard cells taken out of
# this session, so that macros and taps are still judged.
set detailed [expr {$::env(CHECK_STAGE) eq "detail"}]
if {$detailed && [catch {check_placement -verbose} message]} {
  cbu_fail "check_placement: $message"
}

# slack at ss
puts [format "%-10s %10s %10s %8s" clock "WNS (ns)" "TNS (ns)" failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts [format "%-10s %10s %10s %8s" $name - - -]
  } else {
    puts [format "%-10s %10.3f %10.3f %8d" $name $worst $total $failing]
  }
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  cbu_fail "$open_supplies supply pins unconnected"
}
if {!$detailed} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && ![string match *tapvpwrvgnd* [$master getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    cbu_fail "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "Placement checks: [llength $failures] failed"
  exit 1
}
puts "Placement checks: passed"
