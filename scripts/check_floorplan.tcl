# openroad takes no script arguments: CHECK_DESIGN names the placed .odb and
# CHECK_CONFIG the flow settings
if {![info exists ::env(CHECK_DESIGN)] || ![info exists ::env(CHECK_CONFIG)]} {
  puts "set CHECK_DESIGN to a placed .odb and CHECK_CONFIG to flow/config.mk"
  exit 2
}
set design $::env(CHECK_DESIGN)
set config_file $::env(CHECK_CONFIG)

set misses 0
proc miss {message} {
  global misses
  incr misses
  puts "MISS: $message"
}
proc pass {message} {
  puts "ok:   $message"
}

# plain assignments of the flow's settings
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilization
set ratio [expr {[$die dy] / double([$die dx])}]
if {abs($ratio - 1.6) > 0.01} {
  miss [format "outline is %.3f:1, not 1.6:1 with the west edge long" $ratio]
} else {
  pass [format "outline %.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![regexp {tapvpwrvgnd|__fill_|__decap_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
# The 46% target is the starting utilization. A routed layout has the tree,
# repair buffers and diodes on top, so there it is reported only.
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
  pass "$message, reported only on a routed layout"
} elseif {abs($utilization - 46.0) > 4.0} {
  miss "$message, outside 42 to 50%"
} else {
  pass $message
}

# macros: two banks, each an MX row above an R0 row across the read channel
set channel [dict get $settings MACRO_CHANNEL]
set halo [dict get $settings MACRO_HALO]
set rows [dict create]
foreach inst $macros {
  if {![regexp {bank\D*(\d+)\D.*field\D*(\d+)} [$inst getName] -> bank field]} {
    miss "macro [$inst getName] has no bank and field index"
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMax] $inst
  set top [um [$box yMax]]
  set steps [expr {($top - 0.8) / 6.9}]
  if {abs($steps - round($steps)) * 6.9 > 0.01} {
    miss [format "macro %s top edge %.3f um is not 0.8 um above a multiple of 6.9 um" [$inst getName] $top]
  }
}
set tops [lsort -integer -decreasing [dict keys $rows]]
if {[llength $macros] != 8 || [llength $tops] != 4} {
  miss "expected 8 SRAMs in 4 rows, found [llength $macros] in [llength $tops]"
} else {
  set index 0
  foreach top $tops {
    set orient [expr {$index % 2 ? "R0" : "MX"}]
    set bank [expr {$index / 2}]
    foreach inst [dict get $rows $top] {
      regexp {bank\D*(\d+)\D} [$inst getName] -> inst_bank
      if {[$inst getOrient] ne $orient || $inst_bank != $bank} {
        miss "[$inst getName] is bank $inst_bank [$inst getOrient] in row $index, expected bank $bank $orient"
      }
    }
    incr index
  }
  set height [[[lindex $macros 0] getMaster] getHeight]
  foreach {upper lower} $tops {
    set gap [um [expr {$upper - $height - $lower}]]
    if {$gap < 90 || $gap > 110} {
      miss [format "read channel of %.1f um, expected about 100" $gap]
    } else {
      pass [format "read channel %.1f um" $gap]
    }
  }
  pass "macro rows from the north: MX, R0, MX, R0, banks 0 and 1"
}

# clearance: read channels between facing port 1 edges, at least MACRO_CHANNEL elsewhere
foreach inst $macros {
  set box [$inst getBBox]
  set north [expr {[$core yMax] - [$box yMax]}]
  set east [expr {[$core xMax] - [$box xMax]}]
  set west [expr {[$box xMin] - [$core xMin]}]
  set south [expr {[$box yMin] - [$core yMin]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_x [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
    set overlap_y [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    if {$overlap_x && [$other_box yMin] >= [$box yMax]} {
      set north [expr {min($north, [$other_box yMin] - [$box yMax])}]
    }
    if {$overlap_x && [$other_box yMax] <= [$box yMin]} {
      set south [expr {min($south, [$box yMin] - [$other_box yMax])}]
    }
    if {$overlap_y && [$other_box xMin] >= [$box xMax]} {
      set east [expr {min($east, [$other_box xMin] - [$box xMax])}]
    }
    if {$overlap_y && [$other_box xMax] <= [$box xMin]} {
      set west [expr {min($west, [$box xMin] - [$other_box xMax])}]
    }
    if {$overlap_x && $overlap_y} {
      miss "[$inst getName] overlaps [$other getName]"
    }
  }
  # the port 1 edge is the top in R0 and the bottom in MX
  set read_side [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  foreach side {north south east west} {
    set gap [um [set $side]]
    set minimum [expr {$side eq $read_side ? 90.0 : $channel}]
    if {$gap < $minimum - 0.5} {
      miss [format "%s has %.1f um on its %s side, needs %.0f" [$inst getName] $gap $side $minimum]
    }
  }
}
pass "macro clearances checked against $channel um channels"

# soft blockages over every channel
proc covered {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
if {[llength $tops] == 4} {
  set west_x [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
  set east_x [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
  set middle [expr {($west_x + $east_x) / 2}]
  set half [expr {$channel * $dbu / 2}]
  set height [[[lindex $macros 0] getMaster] getHeight]
  lassign $tops top0 top1 top2 top3
  set probes [list \
    north $middle [expr {$top0 + $half}] 1 \
    east [expr {$east_x + $half}] [expr {$top0 - $height / 2}] 1 \
    west [expr {$west_x - $half}] [expr {$top0 - $height / 2}] 1 \
    column $middle [expr {$top0 - $height / 2}] 1 \
    "between banks" $middle [expr {$top2 + $half}] 1 \
    south $middle [expr {$top3 - $height - $half}] 1 \
    "read channel 0" [expr {$west_x + $height}] [expr {$top1 + 50 * $dbu}] 1 \
    "read channel 1" [expr {$west_x + $height}] [expr {$top3 + 50 * $dbu}] 1]
  foreach {name x y expected} $probes {
    if {[covered $x $y] != $expected} {
      miss "$name channel [expr {$expected ? "lacks" : "has"}] a soft blockage"
    }
  }
  pass "soft blockages on every channel"
}

# capture flops: in the read channel, beside the dout1 pin that they sample
set captures 0
set capture_misses 0
foreach inst $cells {
  if {![regexp {^u_sequencer/u_prefetch/capture_data\\?\[\d+\\?\]} [$inst getName]]} {
    continue
  }
  incr captures
  set source ""
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set source $iterm
      }
    }
  }
  if {$source eq ""} {
    miss "capture flop [$inst getName] is not driven by an SRAM pin"
    incr capture_misses
    continue
  }
  set box [$inst getBBox]
  set pin_box [$source getBBox]
  set macro_box [[$source getInst] getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
  set dy [expr {min(abs([$box yMin] - [$macro_box yMax]), abs([$macro_box yMin] - [$box yMax]))}]
  if {[um $dx] > 30 || [um $dy] > 25} {
    miss [format "capture flop %s is %.1f um across and %.1f um out from its pin" \
      [$inst getName] [um $dx] [um $dy]]
    incr capture_misses
  }
}
if {$captures != 256} {
  miss "$captures capture flops, expected 256"
} elseif {$capture_misses == 0} {
  pass "256 capture flops within 30 um across and 25 um out from their dout1 pins"
}

# halo: no placement row within MACRO_HALO of an SRAM
set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_dbu && [$macro_box xMin] - $halo_dbu < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo_dbu && [$macro_box yMin] - $halo_dbu < [$box yMax]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  miss "$intruders placement rows inside the $halo um macro halo"
} else {
  pass "no placement row inside the $halo um macro halo"
}

# pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# west edge from north to south, bit 0 of each bus at the north end
set west_pins [concat vload_valid vload_ready [bus vload_addr 10] [bus vload_data 128] \
  vout_valid [bus vout_data 128] [bus pcap_data 32] adc_valid [bus adc_data 144]]
set previous ""
set order_misses 0
set west_ys {}
foreach pin $west_pins {
  set box [pin_box $pin]
  if {$box eq "" || [$box xMin] != [$die xMin]} {
    miss "$pin is not on the west edge"
    incr order_misses
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$previous ne "" && $y >= [lindex $previous 1]} {
    miss "$pin is not south of [lindex $previous 0]"
    incr order_misses
  }
  set previous [list $pin $y]
  lappend west_ys $y
}
if {$order_misses == 0} {
  pass "[llength $west_pins] west pins in order, north to south"
}

# The west pins are spread evenly between the end pins and snapped to the
# met3 tracks, which leaves each within 0.4 um of its even place. A pin more
# than 0.5 um off has been moved.
if {$order_misses == 0} {
  set first [lindex $west_ys 0]
  set pitch [expr {($first - [lindex $west_ys end]) / double([llength $west_ys] - 1)}]
  set pitch_misses 0
  set index 0
  foreach pin $west_pins y $west_ys {
    set offset [um [expr {$y - ($first - $index * $pitch)}]]
    if {abs($offset) > 0.5} {
      miss [format "%s is %.2f um off its place at the west pitch of %.3f um" $pin $offset [um $pitch]]
      incr pitch_misses
    }
    incr index
  }
  if {$pitch_misses == 0} {
    pass [format "west pins at an even pitch of %.3f um, each within 0.5 um" [um $pitch]]
  }
}

# south edge groups, each in one run from west to east at the 6.9 um pitch
set scan_pins {}
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
  incr index
}
set south_groups [list \
  "adc clock" {adc_rst_n adc_clk} \
  "test control" {test_mode test_clk scan_en} \
  "seq clock" {seq_clk seq_rst_n} \
  "apb clock" {apb_clk apb_rst_n} \
  events [concat evt_valid evt_taken [bus evt_entry 4]] \
  apb [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr] \
  scan $scan_pins]
set south_pins {}
set group_of [dict create]
set side_misses 0
dict for {group pins} $south_groups {
  foreach pin $pins {
    set box [pin_box $pin]
    if {$box eq "" || [$box yMin] != [$die yMin]} {
      miss "$pin is not on the south edge"
      incr side_misses
      continue
    }
    lappend south_pins [list $pin [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict set group_of $pin $group
  }
}
if {$side_misses == 0} {
  pass "[llength $south_pins] south pins on the south edge"
}

set group_misses 0
set runs {}
set previous ""
foreach item [lsort -integer -index 1 $south_pins] {
  lassign $item pin x
  set group [dict get $group_of $pin]
  if {$previous eq "" || [lindex $previous 2] ne $group} {
    lappend runs $group {}
  } else {
    set gap [um [expr {$x - [lindex $previous 1]}]]
    if {abs($gap - 6.9) > 0.5} {
      miss [format "%s is %.2f um east of %s, not 6.9 um" $pin $gap [lindex $previous 0]]
      incr group_misses
    }
  }
  lset runs end [concat [lindex $runs end] [list $pin]]
  set previous [list $pin $x $group]
}
set run_count [dict create]
foreach {group pins} $runs {
  dict incr run_count $group
}
foreach {group pins} $runs {
  if {[dict get $run_count $group] > 1} {
    miss "the $group group is split, with [lindex $pins 0] apart from the rest"
    incr group_misses
    continue
  }
  set expected [lmap pin [dict get $south_groups $group] {
    if {![dict exists $group_of $pin]} continue
    set pin
  }]
  foreach pin $pins want $expected {
    if {$pin ne $want} {
      miss "the $group group has $pin where $want belongs"
      incr group_misses
      break
    }
  }
}
if {$group_misses == 0 && $side_misses == 0} {
  pass "[expr {[llength $south_groups] / 2}] south groups, each whole and in order at 6.9 um"
}

# APB pins east of seq_clk
set x_seq [[pin_box seq_clk] xMin]
foreach pin {apb_clk apb_psel} {
  if {[[pin_box $pin] xMin] <= $x_seq} {
    miss "$pin is not east of seq_clk"
  }
}

set expected_ports [expr {[llength $west_pins] + [llength [concat {*}[dict values $south_groups]]] + 2}]
if {[llength [$block getBTerms]] != $expected_ports} {
  miss "[llength [$block getBTerms]] ports, expected $expected_ports"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne "met5"} {
        miss "supply pin [$bterm getName] on $layer"
      } elseif {!$supply && $layer ni {met2 met3}} {
        miss "pin [$bterm getName] on $layer"
      }
    }
  }
}

# clock domains by tracing each flop's clock back to its root
set domain_roots [dict get $settings SCAN_DOMAINS]
proc clock_domain {iterm roots} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    foreach {domain pattern} $roots {
      if {[string match $pattern [$inst getName]]} {
        return $domain
      }
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}
set flop_domain [dict create]
set sums [dict create]
set sum_reach [dict create]
set difference_reach [dict create]
proc reach {domain x y} {
  global sum_reach difference_reach
  if {![dict exists $sum_reach $domain]} {
    dict set sum_reach $domain [expr {$x + $y}]
    dict set difference_reach $domain [expr {$y - $x}]
  }
  dict set sum_reach $domain [expr {max([dict get $sum_reach $domain], $x + $y)}]
  dict set difference_reach $domain [expr {max([dict get $difference_reach $domain], $y - $x)}]
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK] $domain_roots]
  dict set flop_domain [$inst getName] $domain
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend sums $domain $x
  reach $domain $x [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    reach [clock_domain $iterm $domain_roots] $x $y
  }
}

# clock pins: seq_clk and adc_clk where the farthest sink of the domain (flop
# or SRAM clock pin) is nearest in wire, apb_clk under the centroid of its
# registers, test_clk between the seq and adc pins
set tolerance [expr {0.1 * [$die dx]}]
foreach {domain pin} {seq seq_clk adc adc_clk apb apb_clk} {
  if {![dict exists $sums $domain]} {
    miss "no flops in the $domain domain"
    continue
  }
  if {$domain eq "apb"} {
    set xs [dict get $sums $domain]
    set anchor [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set rule "centroid"
  } else {
    set anchor [expr {([dict get $sum_reach $domain] - [dict get $difference_reach $domain]) / 2.0}]
    set rule "nearest point to the farthest sink"
  }
  set box [pin_box $pin]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set distance [expr {abs($x - $anchor)}]
  if {$distance > $tolerance} {
    miss [format "%s at x %.0f um, %.0f um from its domain's %s" $pin [um $x] [um $distance] $rule]
  } else {
    pass [format "%s at x %.0f um, %s of %s at %.0f um" $pin [um $x] $rule $domain [um $anchor]]
  }
}
set x_test [[pin_box test_clk] xMin]
set x_seq [[pin_box seq_clk] xMin]
set x_adc [[pin_box adc_clk] xMin]
if {($x_test - $x_seq) * ($x_test - $x_adc) >= 0} {
  miss "test_clk is not between seq_clk and adc_clk"
} else {
  pass "test_clk between seq_clk and adc_clk"
}

# scan chains: from scan_in through SCD and Q, across buffers, to scan_out
proc next_link {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)} $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[next_link [$output getNet]]
      }
    }
  }
  return $found
}
set max_length [dict get $settings SCAN_MAX_LENGTH]
if {$max_length > 550} {
  miss "SCAN_MAX_LENGTH is $max_length, above 550"
}
set stitched [dict create]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= 100000} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      miss "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $links] links)"
      break
    }
    lassign [lindex $links 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set last $item
    incr length
    dict set stitched [$item getName] $chain
    set domain [dict get $flop_domain [$item getName]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$item findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  if {$length > 550} {
    miss "chain $chain has $length flops"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] eq "none"} {
    miss "chain $chain spans domains {$domains}"
  }
  if {$last ne "" && [regexp {/meta(\$|\\?\[)} [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts [format "      chain %2d: %-4s %4d flops" $chain [join $domains ,] $length]
  incr chain
}
set unscanned 0
set unchained {}
set plain {}
dict for {name domain} $flop_domain {
  set master [[[$block findInst $name] getMaster] getName]
  if {[regexp {__se?df} $master]} {
    if {![dict exists $stitched $name]} {
      lappend unchained $name
    }
  } elseif {[string match u_seq_occ/* $name] || [string match u_adc_occ/* $name]} {
    incr unscanned
  } else {
    lappend plain $name
  }
}
if {[llength $unchained] > 0} {
  miss "[llength $unchained] scan flops on no chain, such as [lrange $unchained 0 2]"
}
if {[llength $plain] > 0} {
  miss "[llength $plain] flops outside the OCCs are not scan flops, such as [lrange $plain 0 2]"
}
pass "[dict size $stitched] flops on $chain chains, $unscanned OCC flops unscanned"

# routing layers: signals met1 to met4, grid on met4 and met5
if {[dict get $settings MIN_ROUTING_LAYER] ne "met1" || [dict get $settings MAX_ROUTING_LAYER] ne "met4"} {
  miss "signal routing set to [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
} else {
  pass "signal routing met1 to met4"
}
set layer_misses $misses
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {!$supply && "met5" in $layers} {
    miss "signal net [$net getName] has met5 shapes"
  }
  if {$supply && ("met4" ni $layers || "met5" ni $layers)} {
    miss "supply [$net getName] has straps on {$layers}, not met4 and met5"
  }
}
if {$misses == $layer_misses} {
  pass "no signal shapes on met5, supply straps on met4 and met5"
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
