proc cbu_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc cbu_scan_ports {} {
  set ports {}
  set index 0
  while {[[ord::get_db_block] findBTerm "scan_in\[$index\]"] ne "NULL"} {
    lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
    incr index
  }
  return $ports
}

proc cbu_snap {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# west edge, north to south, bit 0 first
proc cbu_west_pins {} {
  return [concat vload_valid vload_ready [cbu_bus vload_addr 10] [cbu_bus vload_data 128] \
    vout_valid [cbu_bus vout_data 128] [cbu_bus pcap_data 32] adc_valid [cbu_bus adc_data 144]]
}

# south edge groups, each centred on its anchor where it can be: clock and
# reset pins under their domains, test_clk beside seq_clk on the adc side
# (the seq tree is the latest in shift), and the APB bus beyond the seq
# domain, where it stays clear of the clock pins
proc cbu_south_groups {anchors} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set adc [dict get $anchors adc]
  set seq [dict get $anchors seq]
  set bus [expr {([$core xMin] + 0.55 * [$core dx]) / double($dbu)}]
  set apb_pins [concat apb_psel apb_penable apb_pwrite [cbu_bus apb_paddr 12] \
    [cbu_bus apb_pwdata 32] [cbu_bus apb_prdata 32] apb_pready apb_pslverr]
  return [list \
    [list $adc {adc_rst_n adc_clk}] \
    [list [expr {$seq + ($adc < $seq ? -40.0 : 40.0)}] {test_mode test_clk scan_en}] \
    [list $seq {seq_clk seq_rst_n}] \
    [list [dict get $anchors apb] {apb_clk apb_rst_n}] \
    [list [expr {$seq + 60.0}] [concat evt_valid evt_taken [cbu_bus evt_entry 4]]] \
    [list [expr {max($bus, $seq + 400.0)}] $apb_pins] \
    [list inf [cbu_scan_ports]]]
}

proc cbu_place_west {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set top [expr {[$core yMax] / double($dbu) - 20.0}]
  set bottom [expr {[$core yMin] / double($dbu) + 20.0}]
  set pins [cbu_west_pins]
  set pitch [expr {($top - $bottom) / ([llength $pins] - 1)}]
  set x [expr {[$die xMin] / double($dbu)}]
  set index 0
  foreach pin $pins {
    set y [cbu_snap [expr {$top - $index * $pitch}] 0.68 0.34]
    place_pin -pin_name $pin -layer met3 -location [list $x $y] -pin_size {2.0 0.3} -force_to_die_boundary
    incr index
  }
}

proc cbu_place_south {anchors} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set west [expr {[$core xMin] / double($dbu) + 20.0}]
  set east [expr {[$core xMax] / double($dbu) - 20.0}]
  set y [expr {[$die yMin] / double($dbu)}]
  set pitch 6.9

  # push groups east to clear each other, then west to fit the edge
  set groups [lsort -real -index 0 [lrange [cbu_south_groups $anchors] 0 end-1]]
  lappend groups [lindex [cbu_south_groups $anchors] end]
  set starts {}
  set next $west
  foreach group $groups {
    lassign $group anchor pins
    set width [expr {([llength $pins] - 1) * $pitch}]
    if {$anchor eq "inf"} {
      set start [expr {$east - $width}]
    } else {
      set start [expr {$anchor - $width / 2.0}]
    }
    set start [expr {max($start, $next)}]
    lappend starts $start
    set next [expr {$start + $width + 3 * $pitch}]
  }
  set limit $east
  for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
    set pins [lindex $groups $index 1]
    set width [expr {([llength $pins] - 1) * $pitch}]
    set start [expr {min([lindex $starts $index], $limit - $width)}]
    lset starts $index $start
    set limit [expr {$start - 3 * $pitch}]
  }
  if {[lindex $starts 0] < $west} {
    utl::error FLW 901 "South edge pins do not fit between $west and $east um."
  }

  foreach group $groups start $starts {
    set x $start
    foreach pin [lindex $group 1] {
      place_pin -pin_name $pin -layer met2 -location [list [cbu_snap $x 0.46 0.23] $y] \
        -pin_size {0.3 2.0} -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
  }
}

# clock domain: walk back from the clock pin through buffers, inverters and
# clock gates to the root named in SCAN_DOMAINS
proc cbu_clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set inst [$driver getInst]
    foreach {domain pattern} $::env(SCAN_DOMAINS) {
      if {[string match $pattern [$inst getName]]} {
        return $domain
      }
    }
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return "unknown [$inst getName]"
    }
  }
  return "too deep"
}

proc cbu_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pin anchors. The apb pin goes below the centroid of its registers.
# The seq and adc pins go at the x that makes the farthest sink (flop or SRAM
# clock pin) nearest in wire, x = (max(x + y) - max(y - x)) / 2, because the
# latest sink sets the insertion delay.
proc cbu_domain_centroids {} {
  set sums [dict create]
  set counts [dict create]
  set sum_reach [dict create]
  set difference_reach [dict create]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set points {}
    if {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
      lappend points [list [$inst findITerm CLK] {*}[cbu_center $inst]]
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          lassign [$iterm getAvgXY] found x y
          lappend points [list $iterm $x $y]
        }
      }
    }
    foreach point $points {
      lassign $point iterm x y
      set domain [cbu_clock_domain $iterm]
      if {![dict exists $::env(SCAN_DOMAINS) $domain]} {
        continue
      }
      if {![dict exists $sums $domain]} {
        dict set sums $domain 0.0
        dict set sum_reach $domain -1e12
        dict set difference_reach $domain -1e12
      }
      dict set sums $domain [expr {[dict get $sums $domain] + $x}]
      dict incr counts $domain
      dict set sum_reach $domain [expr {max([dict get $sum_reach $domain], $x + $y)}]
      dict set difference_reach $domain [expr {max([dict get $difference_reach $domain], $y - $x)}]
    }
  }
  set anchors [dict create]
  dict for {domain sum} $sums {
    if {$domain eq "apb"} {
      dict set anchors $domain [expr {$sum / [dict get $counts $domain] / $dbu}]
    } else {
      dict set anchors $domain [expr {([dict get $sum_reach $domain] - [dict get $difference_reach $domain]) / 2.0 / $dbu}]
    }
  }
  puts "Clock pin anchors (x, um): $anchors"
  return $anchors
}

# first guess of the domains' centroids as fractions of the core width; the
# scan stitch step moves the clock pins under the placed centroids
if {![info exists ::cbu_pin_procs_only]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_width [expr {[$core dx] / double($dbu)}]
  set anchors [dict create \
    adc [expr {$core_x + 0.15 * $core_width}] \
    seq [expr {$core_x + 0.45 * $core_width}] \
    apb [expr {$core_x + 0.60 * $core_width}]]
  cbu_place_west
  cbu_place_south $anchors
}
