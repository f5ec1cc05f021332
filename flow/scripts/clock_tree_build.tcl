set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::cbu_dbu $dbu
set core [$block getCoreArea]

proc cbu_master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "No cell sky130_fd_sc_hd__$name."
  }
  return $master
}

set inverter_master [cbu_master clkinv_16]
set buffer_master [cbu_master clkbuf_16]
set sram_leaf_master [cbu_master clkbuf_8]
set parity_master [cbu_master clkinv_8]
set wire_capacitance [expr {$::env(CLOCK_WIRE_CAPACITANCE) / double($dbu)}]
set stage_load $::env(CLOCK_STAGE_LOAD)
# clkinv_16 and clkbuf_16 inputs at ss, from the Liberty view
set inverter_input 0.0383
set tap_input 0.0075
set ::cbu_cells 0
set ::cbu_macro_boxes {}
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::cbu_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc cbu_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc cbu_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr ::cbu_cells
  return $inst
}

proc cbu_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 981 "No output on [$inst getName]."
}

proc cbu_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points {x y item} along the longer side until a group has at most
# size points within span (half-perimeter, dbu). Groups are filled to size
# where the span allows.
proc cbu_partition {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count == 1 || ($count <= $size && $dx + $dy <= $span)} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {int(ceil($count / double($size)))}]
  if {$groups < 2} {
    set first [expr {$count / 2}]
  } else {
    set first [expr {$size * ($groups / 2)}]
  }
  return [concat [cbu_partition [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [cbu_partition [lrange $sorted $first end] $size $span]]
}

# point at a distance along the path from a child across to its node's x and
# then along y to the node
proc cbu_edge_point {child_x child_y node_x node_y travelled} {
  set across [expr {abs($child_x - $node_x)}]
  if {$travelled <= $across} {
    return [list [expr {$child_x + ($node_x > $child_x ? $travelled : -$travelled)}] $child_y]
  }
  return [list $node_x [expr {$child_y + ($node_y > $child_y ? 1 : -1) * ($travelled - $across)}]]
}

# A repeater that lands on a macro moves along its branch towards the
# driver until it is clear of every macro and its halo.
proc cbu_clear_of_macros {child_x child_y node_x node_y travelled length} {
  while {$travelled < $length} {
    lassign [cbu_edge_point $child_x $child_y $node_x $node_y $travelled] x y
    set inside 0
    foreach box $::cbu_macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return $travelled
    }
    set travelled [expr {min($length, $travelled + 5000)}]
  }
  return $length
}

proc cbu_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# OCCs and the apb clock mux beside their clock pins
# After placement the multiplexer sat among its 10,000 sinks, 130 um from the
# pin, and the port net crossed that distance on the constraints' buf_2.
foreach {occ port} {u_seq_occ seq_clk u_adc_occ adc_clk u_apb_clock_mux apb_clk} {
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row_y [expr {[$core yMin] + 2720}]
  set offset 0
  foreach inst [$block getInsts] {
    if {[string match $occ/* [$inst getName]]} {
      $inst setLocation [expr {$pin_x + $offset}] $row_y
      set offset [expr {-$offset + ($offset <= 0 ? 8000 : 0)}]
    }
  }
}

# OCC control registers
# The port net drives the OCC gate and a clkbuf_4 for the five control
# registers; on the net itself they took 171 ps of slew at tt.
foreach port {seq_clk adc_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lassign [cbu_center [[lindex $registers 0] getInst]] x y
  set leaf [cbu_cell [cbu_master clkbuf_4] ${port}_control_leaf $x $y]
  set net [cbu_net ${port}_control_net]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  [$leaf findITerm A] connect $port_net
  [cbu_output $leaf] connect $net
}

# test_clk port buffer beside the pin, driving the test legs of the three
# clock multiplexers
set port_net [[$block findBTerm test_clk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm test_clk] getBPins] 0] getBoxes] 0]
set test_buffer [cbu_cell $buffer_master test_clk_port_buffer [$pin_box xMin] [expr {[$core yMin] + 2720}]]
set test_net [cbu_net test_clk_port_net]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $test_net
}
[$test_buffer findITerm A] connect $port_net
[cbu_output $test_buffer] connect $test_net

set domains {seq u_seq_occ/u_mux/u_out adc u_adc_occ/u_mux/u_out apb u_apb_clock_mux/u_out}
set ::cbu_regions [dict create]
foreach {domain root_name} $domains {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 982 "No clock multiplexer output $root_name."
  }
  set root_net [[cbu_output $root] getNet]

  # sinks on the multiplexer's net
  set flops {}
  set gates {}
  set sram_pins {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend sram_pins $iterm
    } elseif {[string match *sdlclkp* [$master getName]]} {
      lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [cbu_center $inst] x y
      lappend flops [list $x $y $iterm]
    } else {
      utl::error FLW 983 "Clock net [$root_net getName] reaches [$inst getName] ([$master getName])."
    }
    $iterm disconnect
  }

  # register clock gates as leaves
  # A gate drives its flops directly, at most 8 within 80 um, which keeps an
  # sdlclkp_4 under 150 ps at tt. A larger or wider group is split by
  # location and each part gets its own copy of the gate, on the same GATE
  # and SCE nets, so the logic is unchanged.
  set drivers {}
  set gate_drivers {}
  set copies 0
  set leaves 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [cbu_center [$iterm getInst]] x y
        lappend points [list $x $y $iterm]
      }
    }
    set first 1
    foreach group [cbu_partition $points $::env(CLOCK_GATE_SIZE) [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]] {
      lassign [cbu_centroid $group] x y
      if {$first} {
        set copy $gate
        $gate setLocation $x $y
        set first 0
      } else {
        set copy [cbu_cell [$gate getMaster] clock_gate_copy_${domain}_$copies $x $y]
        foreach pin {GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [cbu_net clock_gate_copy_net_${domain}_$copies]
        [$copy findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      lappend gate_drivers [list $x $y [$copy findITerm CLK]]
    }
  }

  # leaves of the ungated flops
  foreach group [cbu_partition $flops $::env(CLOCK_LEAF_SIZE) [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]] {
    lassign [cbu_centroid $group] x y
    set leaf [cbu_cell $buffer_master clock_leaf_${domain}_$leaves $x $y]
    set net [cbu_net clock_leaf_net_${domain}_$leaves]
    [cbu_output $leaf] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend drivers [list $x $y [$leaf findITerm A]]
    incr leaves
  }

  # SRAM leaves, just outside the halo level with the pin
  set leaf_offset [expr {int(($::env(MACRO_HALO) + 4.0) * $dbu)}]
  foreach iterm $sram_pins {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {[$box xMin] - $leaf_offset}] }
      1 { set x [expr {[$box xMax] + $leaf_offset}] }
      2 { set y [expr {[$box yMin] - $leaf_offset}] }
      3 { set y [expr {[$box yMax] + $leaf_offset}] }
    }
    set leaf [cbu_cell $sram_leaf_master clock_sram_leaf_${domain}_$leaves $x $y]
    set net [cbu_net clock_sram_leaf_net_${domain}_$leaves]
    [cbu_output $leaf] connect $net
    $iterm connect $net
    lappend drivers [list $x $y [$leaf findITerm A]]
    incr leaves
  }

  # regions, gates apart from the other leaves
  set regions {}
  set region_count 0
  foreach {kind members} [list plain $drivers gated $gate_drivers] {
    if {[llength $members] == 0} {
      continue
    }
    foreach group [cbu_partition $members $::env(CLOCK_REGION_SIZE) [expr {$::env(CLOCK_REGION_SPAN) * $dbu}]] {
      lassign [cbu_centroid $group] x y
      set net [cbu_net clock_region_net_${domain}_$region_count]
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend regions [list $x $y $net]
      dict set ::cbu_regions clock_region_${domain}_$region_count $kind
      incr region_count
    }
  }

  # zones
  # Where regions lie close together, a zone driver feeds up to 16 clkbuf_16
  # region drivers, so that the distribution above sees a few terminals and
  # its long branches are not re-driven for every region they pass. The far
  # regions (within CLOCK_FAR_SPAN of the longest wire distance from the
  # root) stay terminals themselves, one stage shallower.
  lassign [cbu_center $root] root_x root_y
  set longest 0
  foreach region $regions {
    lassign $region x y
    set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
  }
  set far_limit [expr {$longest - $::env(CLOCK_FAR_SPAN) * $dbu}]
  set terminals {}
  set near_regions {}
  foreach region $regions {
    lassign $region x y
    if {abs($x - $root_x) + abs($y - $root_y) >= $far_limit} {
      lappend terminals [concat $region 2 far]
    } else {
      lappend near_regions $region
    }
  }
  set zone_count 0
  if {[llength $near_regions] > 0} {
    foreach group [cbu_partition $near_regions $::env(CLOCK_ZONE_SIZE) [expr {$::env(CLOCK_ZONE_SPAN) * $dbu}]] {
      if {[llength $group] == 1} {
        lappend terminals [concat [lindex $group 0] 2 near]
        continue
      }
      lassign [cbu_centroid $group] x y
      set zone_net [cbu_net clock_zone_net_${domain}_$zone_count]
      foreach region $group {
        lassign $region region_x region_y region_net
        set name [string map {clock_region_net_ clock_region_} [$region_net getName]]
        set driver [cbu_cell $buffer_master $name $region_x $region_y]
        [$driver findITerm A] connect $zone_net
        [cbu_output $driver] connect $region_net
      }
      lappend terminals [list $x $y $zone_net 3 near]
      incr zone_count
    }
  }

  # distribution: rectilinear Steiner arborescences from the root inverter
  # beside the multiplexer, one for the far terminals and one for the near
  # ones, so that the far branches pass no near terminal
  set stage_length [expr {$stage_load / $wire_capacitance}]
  set nodes [dict create]
  set far {}
  set near {}
  set index 0
  foreach terminal $terminals {
    lassign $terminal x y net depth reach_class
    dict set nodes $index [dict create x $x y $y children {} net $net depth $depth]
    lappend $reach_class $index
    incr index
  }
  set tops {}
  foreach active [list $far $near] {
    if {[llength $active] == 0} {
      continue
    }
    while {[llength $active] > 1} {
      set best -1
      foreach first $active {
        set first_x [dict get $nodes $first x]
        set first_y [dict get $nodes $first y]
        foreach second $active {
          if {$second <= $first} {
            continue
          }
          set second_x [dict get $nodes $second x]
          set second_y [dict get $nodes $second y]
          if {($first_x - $root_x) * ($second_x - $root_x) > 0} {
            set merge_x [expr {abs($first_x - $root_x) < abs($second_x - $root_x) ? $first_x : $second_x}]
          } else {
            set merge_x $root_x
          }
          if {($first_y - $root_y) * ($second_y - $root_y) > 0} {
            set merge_y [expr {abs($first_y - $root_y) < abs($second_y - $root_y) ? $first_y : $second_y}]
          } else {
            set merge_y $root_y
          }
          set reach [expr {abs($merge_x - $root_x) + abs($merge_y - $root_y)}]
          if {$reach > $best} {
            set best $reach
            set pair [list $first $second $merge_x $merge_y]
          }
        }
      }
      lassign $pair first second merge_x merge_y
      dict set nodes $index [dict create x $merge_x y $merge_y children [list $first $second] net "" depth 0]
      set active [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $active $first] $second]
      lappend active $index
      incr index
    }
    lappend tops [lindex $active 0]
  }
  dict set nodes root [dict create x $root_x y $root_y children $tops net "" depth 0]

  # repeaters, from the terminals towards the root
  # A clkinv_16 goes along a branch wherever the load that its driver would
  # see passes the stage limit, less room for taps. Where branches meet, every branch but the one
  # with the longest reach gets a clkbuf_16 tap (7.5 fF), so that the long
  # branch is not re-driven for each side branch that it passes. Reach counts
  # wire and, for the stages below a terminal and for taps, one stage length
  # (the wire that one stage drives) a stage.
  set order {}
  set stack [list root]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $node
    foreach child [dict get $nodes $node children] {
      lappend stack $child
    }
  }
  set load [dict create]
  set reach [dict create]
  set repeaters [dict create]
  set edge_end [dict create]
  # a branch leaves room on its driver for the taps of the branches that
  # meet it, so that a meeting point seldom needs a repeater of its own
  set branch_load [expr {$stage_load - $::env(CLOCK_TAP_HEADROOM)}]
  foreach node [lreverse $order] {
    set children [dict get $nodes $node children]
    if {[llength $children] == 0} {
      dict set load $node $inverter_input
      dict set reach $node [expr {[dict get $nodes $node depth] * $stage_length}]
      continue
    }
    set node_x [dict get $nodes $node x]
    set node_y [dict get $nodes $node y]
    set shares {}
    foreach child $children {
      set child_x [dict get $nodes $child x]
      set child_y [dict get $nodes $child y]
      # path from the child across to the node's x, then along y to the node
      set across [expr {abs($child_x - $node_x)}]
      set along [expr {abs($child_y - $node_y)}]
      set length [expr {$across + $along}]
      set capacitance [dict get $load $child]
      set travelled 0
      set points {}
      set distances {}
      while {$capacitance + ($length - $travelled) * $wire_capacitance > $branch_load} {
        set step [expr {max(0, int(($branch_load - $capacitance) / $wire_capacitance))}]
        set travelled [cbu_clear_of_macros $child_x $child_y $node_x $node_y \
          [expr {min($length, $travelled + $step)}] $length]
        lappend points [concat [cbu_edge_point $child_x $child_y $node_x $node_y $travelled] inverter]
        lappend distances $travelled
        set capacitance $inverter_input
        if {$travelled >= $length} {
          break
        }
      }
      # repeaters pushed into the same channel by the macros are merged
      set kept {}
      set last_travelled -1e12
      foreach point $points distance $distances {
        if {$distance - $last_travelled >= $::env(CLOCK_REPEATER_SPACING) * $::cbu_dbu} {
          lappend kept $point
          set last_travelled $distance
        }
      }
      set points $kept
      dict set repeaters $node,$child $points
      dict set edge_end $child [list $child_x $child_y $length $travelled]
      lappend shares [list $child [expr {$capacitance + ($length - $travelled) * $wire_capacitance}] \
        [expr {$length + [dict get $reach $child]}]]
    }
    set shares [lsort -real -increasing -index 2 $shares]
    if {$node eq "root" && [llength $shares] == 2} {
      # the far tree stays on the root inverter and the near tree is tapped
      set shares [list [lsearch -inline -exact -index 0 $shares [lindex $children 1]] \
        [lsearch -inline -exact -index 0 $shares [lindex $children 0]]]
      lset shares 0 2 0
    }
    set node_reach [lindex $shares end 2]
    set longest $node_reach
    foreach share [lrange $shares 0 end-1] {
      lassign $share child capacitance child_reach
      if {$capacitance > $tap_input && $child_reach + $stage_length <= $longest} {
        dict lappend repeaters $node,$child [list $node_x $node_y tap]
        lset shares [lsearch -exact -index 0 $shares $child] 1 $tap_input
        set node_reach [expr {max($node_reach, $child_reach + $stage_length)}]
      }
    }
    # Where the branches together still pass the limit, the longest one gets
    # a repeater moved back from the meeting point far enough to leave the
    # others their share, rather than a second inverter beside its last one.
    set total [tcl::mathop::+ 0 {*}[lmap share $shares {lindex $share 1}]]
    foreach share [lreverse $shares] {
      if {$total <= $stage_load} {
        break
      }
      lassign $share child capacitance
      if {$capacitance <= $inverter_input} {
        continue
      }
      lassign [dict get $edge_end $child] child_x child_y length travelled
      set others [expr {$total - $capacitance}]
      set back [expr {max(0, int(($stage_load - $others - $inverter_input) / $wire_capacitance))}]
      set back [expr {min($back, $length - $travelled)}]
      set points [dict get $repeaters $node,$child]
      if {[llength $points] > 0 && ($length - $travelled - $back) * $wire_capacitance < $::env(CLOCK_TAP_HEADROOM)} {
        # the branch's last repeater lies close behind: move it up instead
        set points [lrange $points 0 end-1]
      }
      set travelled [cbu_clear_of_macros $child_x $child_y $node_x $node_y [expr {$length - $back}] $length]
      lappend points [concat [cbu_edge_point $child_x $child_y $node_x $node_y $travelled] inverter]
      dict set repeaters $node,$child $points
      set total [expr {$others + $inverter_input + $back * $wire_capacitance}]
    }
    dict set load $node $total
    dict set reach $node $node_reach
  }

  # cells, from the root down; each region driver fixes the polarity so that
  # every sink sees the rising edge of the port clock
  set root_inverter [cbu_cell $inverter_master clock_root_$domain $root_x $root_y]
  [$root_inverter findITerm A] connect $root_net
  set net [cbu_net clock_root_net_$domain]
  [cbu_output $root_inverter] connect $net
  set stack [list [list root $net 1]]
  set repeater_count 0
  set tap_count 0
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] node net inversions
    set stack [lrange $stack 0 end-1]
    foreach child [dict get $nodes $node children] {
      set child_net $net
      set child_inversions $inversions
      foreach point [lreverse [dict get $repeaters $node,$child]] {
        lassign $point x y kind
        if {$kind eq "tap"} {
          set repeater [cbu_cell $buffer_master clock_tap_${domain}_$tap_count $x $y]
          set output_net [cbu_net clock_tap_net_${domain}_$tap_count]
          incr tap_count
        } else {
          set repeater [cbu_cell $inverter_master clock_repeater_${domain}_$repeater_count $x $y]
          set output_net [cbu_net clock_repeater_net_${domain}_$repeater_count]
          incr child_inversions
          incr repeater_count
        }
        [$repeater findITerm A] connect $child_net
        [cbu_output $repeater] connect $output_net
        set child_net $output_net
      }
      set region_net [dict get $nodes $child net]
      if {$region_net eq ""} {
        lappend stack [list $child $child_net $child_inversions]
        continue
      }
      # The terminal driver is a clkinv_16. Where that leaves the sinks on the
      # falling edge, a clkinv_8 beside it restores the polarity.
      set name [string map {clock_region_net_ clock_region_ clock_zone_net_ clock_zone_} [$region_net getName]]
      set x [dict get $nodes $child x]
      set y [dict get $nodes $child y]
      if {$child_inversions % 2 == 0} {
        set parity [cbu_cell $parity_master ${name}_parity $x $y]
        [$parity findITerm A] connect $child_net
        set child_net [cbu_net ${name}_parity_net]
        [cbu_output $parity] connect $child_net
      }
      set driver [cbu_cell $inverter_master $name $x $y]
      [$driver findITerm A] connect $child_net
      [cbu_output $driver] connect $region_net
    }
  }
  utl::info FLW 984 [format "%s tree: %d ungated sinks, %d gates and %d copies, %d leaves, %d regions, %d zones, %d repeaters, %d taps" \
    $domain [expr {[llength $flops] + [llength $sram_pins]}] [llength $gates] $copies $leaves $region_count $zone_count $repeater_count $tap_count]
}
utl::info FLW 985 "clock tree cells added: $::cbu_cells"
