# Chains are stitched here, after a placement without pins, so that each chain is
# a compact run of neighbouring flops of one clock domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  utl::error FLW 940 "No scan flops to stitch."
}

# pins are fixed from the floorplan, so the flow skipped this placement
if {![[lindex $scan_flops 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# a chain must not end on a synchronizer's first stage, nor on a flop that
# already drives a port
proc cbu_bad_end {inst} {
  if {[regexp {/meta(\$|\\?\[)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set ::cbu_pin_procs_only 1
source $::env(FLOW_SCRIPTS)/pins.tcl

set domains [dict create]
foreach inst $scan_flops {
  set domain [cbu_clock_domain [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_DOMAINS) $domain]} {
    utl::error FLW 941 "Flop [$inst getName] has no known clock domain ($domain)."
  }
  dict lappend domains $domain $inst
}

# clock pins under their domains' centroids
cbu_place_south [cbu_domain_centroids]

# chains per domain: enough for the length limit, then spare ports go to the
# domain with the longest chains
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set chains [dict create]
set needed 0
dict for {domain flops} $domains {
  set count [expr {max(1, int(ceil([llength $flops] / double($::env(SCAN_MAX_LENGTH)))))}]
  dict set chains $domain $count
  incr needed $count
}
if {$needed > $ports} {
  utl::error FLW 942 "$needed chains of at most $::env(SCAN_MAX_LENGTH) flops need more than $ports scan ports."
}
for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length 0
  dict for {domain count} $chains {
    set average [expr {[llength [dict get $domains $domain]] / double($count)}]
    if {$average > $length} {
      set longest $domain
      set length $average
    }
  }
  dict incr chains $longest
}

# snake through 20 um bands from south to north, then cut into equal runs
proc cbu_sort_snake {keyed} {
  return [lsort -command {apply {{a b} {
    set row [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$row != 0} {
      return $row
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $keyed]
}

proc cbu_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_Q"]
    $iterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL: drop the tie cell before the port takes a chain
proc cbu_free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set band [expr {20 * $dbu}]
set port 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach domain [lsort [dict keys $domains]] {
  set flops [dict get $domains $domain]
  set keyed {}
  foreach inst $flops {
    lassign [cbu_center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [cbu_sort_snake $keyed] {
    lappend ordered [lindex $item 2]
  }

  set count [dict get $chains $domain]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set segment [lrange $ordered $first $last]

    set end [expr {[llength $segment] - 1}]
    for {set index $end} {$index >= 0 && [cbu_bad_end [lindex $segment $index]]} {incr index -1} {}
    if {$index < 0} {
      utl::error FLW 943 "Chain $port has no flop that may end it."
    }
    if {$index != $end} {
      set swap [lindex $segment $index]
      lset segment $index [lindex $segment $end]
      lset segment $end $swap
    }

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach inst $segment {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $net
      set net [cbu_output_net $inst]
      puts $record "$port $domain [$inst getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    cbu_free_port $scan_out
    $scan_out connect $net
    puts [format "Scan chain %2d: %-4s %4d flops" $port $domain [llength $segment]]
    incr port
  }
}
close $record
