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

set ::cbu_inverter [cbu_master clkinv_16]
set ::cbu_buffer [cbu_master clkbuf_16]
set ::cbu_sram_buffer [cbu_master clkbuf_8]
set ::cbu_sram_inverter [cbu_master clkinv_8]
set ::cbu_leaf [cbu_master clkinv_8]
set ::cbu_wire_capacitance [expr {$::env(CLOCK_WIRE_CAPACITANCE) / double($dbu)}]
set ::cbu_stage_load $::env(CLOCK_STAGE_LOAD)
# clkinv_16 input at ss, from the Liberty view
set ::cbu_inverter_input 0.0383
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
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $occ/* [$inst getName]]} {
      lappend members $inst
    }
  }

  # the functional leg nearest the pin
  set leg [lsearch -all -inline -glob $members */u_leg0]
  set offset 0
  foreach inst [concat $leg [lsearch -all -inline -not -glob $members */u_leg0]] {
    $inst setLocation [expr {$pin_x + $offset}] $row_y
    set offset [expr {-$offset + ($offset <= 0 ? 8000 : 0)}]
  }
}

# OCC control registers
# The port net drives only the OCC's functional leg and a clkbuf_4 for the
# five control registers and the gate latch. On the port net itself the
# registers took 171 ps of slew at tt, and the latch 166 ps. The latch then
# closes a little after the leg sees the rising edge, and the enable that it
# holds comes from registers on the same leaf, so it still changes only
# while the leg's clock is low (the gating check at the leg shows it).
foreach port {seq_clk adc_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set leaf [cbu_cell [cbu_master clkbuf_4] ${port}_control_leaf [$pin_box xMin] [expr {[$core yMin] + 5440}]]
  set net [cbu_net ${port}_control_net]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  [$leaf findITerm A] connect $port_net
  [cbu_output $leaf] connect $net
}

# test_clk legs
# The pin sits beside seq_clk, whose tree is the latest in shift, so the port
# net drives only the nearest leg, the seq multiplexer's. A clkbuf_16 beside
# the pin drives the apb and adc legs, whose trees are earlier and whose legs
# the balance delays.
set port_net [[$block findBTerm test_clk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm test_clk] getBPins] 0] getBoxes] 0]
set far_buffer [cbu_cell $::cbu_buffer test_clk_far_buffer [$pin_box xMin] [expr {[$core yMin] + 2720}]]
set far_net [cbu_net test_clk_far_net]
foreach iterm [$port_net getITerms] {
  if {![string match u_seq_occ/* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $far_net
  }
}
[$far_buffer findITerm A] connect $port_net
[cbu_output $far_buffer] connect $far_net

# A terminal's cell inverts where the inversions from the multiplexer output
# to its net and those below it (a leaf's) would leave its sinks on the
# falling edge.
proc cbu_inverts {terminal parity} {
  return [expr {($parity + [lindex $terminal 5]) % 2}]
}

proc cbu_terminal_input {terminal parity} {
  set inverts [cbu_inverts $terminal $parity]
  switch [lindex $terminal 2] {
    sram {
      return [expr {$inverts ? 0.0204 : 0.0039}]
    }
    leaf {
      return [expr {$inverts ? 0.0204 : 0.0075}]
    }
  }
  return [expr {$inverts ? $::cbu_inverter_input : 0.0075}]
}

proc cbu_terminal {terminal net parity x y} {
  lassign $terminal terminal_x terminal_y kind name output
  set inverts [cbu_inverts $terminal $parity]
  if {$kind eq "leaf"} {
    set cell [[ord::get_db_block] findInst $name]
    if {!$inverts} {
      # The leaf is made again as a buffer, since the two cells' pins have
      # different names.
      lassign [$cell getLocation] leaf_x leaf_y
      set leaf_net [[cbu_output $cell] getNet]
      odb::dbInst_destroy $cell
      set cell [cbu_cell $::cbu_buffer $name $leaf_x $leaf_y]
      [cbu_output $cell] connect $leaf_net
    }
    [$cell findITerm A] connect $net
    return
  }
  if {$kind eq "sram"} {
    set master [expr {$inverts ? $::cbu_sram_inverter : $::cbu_sram_buffer}]
  } else {
    set master [expr {$inverts ? $::cbu_inverter : $::cbu_buffer}]
  }
  set cell [cbu_cell $master $name $x $y]
  [$cell findITerm A] connect $net
  [cbu_output $cell] connect $output
}

# rectilinear minimum spanning tree length of points {x y ...}
proc cbu_mst {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set done [lrepeat $count 0]
  set distance [lrepeat $count 1e18]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    set nearest 1e18
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $distance $i] < $nearest} {
        set next $i
        set nearest [lindex $distance $i]
      }
    }
    lset done $next 1
    set total [expr {$total + $nearest}]
    lassign [lindex $points $next] next_x next_y
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i]} {
        lassign [lindex $points $i] x y
        set length [expr {abs($x - $next_x) + abs($y - $next_y)}]
        if {$length < [lindex $distance $i]} {
          lset distance $i $length
        }
      }
    }
  }
  return $total
}

# points split in two at the median of their longer side
proc cbu_halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set middle [expr {[llength $points] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc cbu_quarters {points} {
  set groups {}
  foreach half [cbu_halves $points] {
    if {[llength $half] > 1} {
      lappend groups {*}[cbu_halves $half]
    } elseif {[llength $half] == 1} {
      lappend groups $half
    }
  }
  return $groups
}

# Near tree. A driver takes its terminals directly when their wire and
# inputs fit its stage load. Otherwise they are divided in four by location,
# and each part gets an inverter at its centre, pulled towards the driver
# where the driver's own wire would not fit.
proc cbu_near_tree {domain terminals net parity driver_x driver_y budget} {
  set points [list [list $driver_x $driver_y]]
  set load 0.0
  foreach terminal $terminals {
    lassign $terminal x y
    lappend points [list $x $y]
    set load [expr {$load + [cbu_terminal_input $terminal $parity]}]
  }
  set load [expr {$load + [cbu_mst $points] * $::cbu_wire_capacitance}]
  if {$load <= $budget || [llength $terminals] == 1} {
    foreach terminal $terminals {
      lassign $terminal x y
      cbu_terminal $terminal $net $parity $x $y
    }
    return
  }
  set groups [cbu_quarters $terminals]
  set centres [lmap group $groups {cbu_centroid $group}]
  set wire [expr {[cbu_mst [concat [list [list $driver_x $driver_y]] $centres]] * $::cbu_wire_capacitance}]
  set room [expr {$budget - [llength $groups] * $::cbu_inverter_input}]
  set scale [expr {$wire > $room ? max(0.0, $room / $wire) : 1.0}]
  foreach group $groups centre $centres {
    lassign $centre x y
    set x [expr {int($driver_x + $scale * ($x - $driver_x))}]
    set y [expr {int($driver_y + $scale * ($y - $driver_y))}]
    set driver [cbu_cell $::cbu_inverter clock_branch_${domain}_$::cbu_drivers $x $y]
    incr ::cbu_drivers
    [$driver findITerm A] connect $net
    set branch_net [cbu_net clock_branch_net_${domain}_$::cbu_drivers]
    [cbu_output $driver] connect $branch_net
    cbu_near_tree $domain $group $branch_net [expr {$parity + 1}] $x $y $::cbu_stage_load
  }
}

# Lines are polylines from the root. Every attachment lies on a line's last
# segment, and distances are counted along the line from its driver.
proc cbu_line_distance {points x y} {
  set distance 0
  foreach from [lrange $points 0 end-2] to [lrange $points 1 end-1] {
    set distance [expr {$distance + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  lassign [lindex $points end-1] last_x last_y
  return [expr {$distance + abs($x - $last_x) + abs($y - $last_y)}]
}

proc cbu_line_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$distance <= $length || $to eq [lindex $points end]} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / double($length)) : 0.0}]
      return [list [expr {int($from_x + $fraction * ($to_x - $from_x))}] [expr {int($from_y + $fraction * ($to_y - $from_y))}]]
    }
    set distance [expr {$distance - $length}]
  }
}

proc cbu_attachment_load {terminal parity x y} {
  lassign $terminal terminal_x terminal_y kind
  set load [cbu_terminal_input $terminal $parity]
  if {$kind ne "region"} {
    set load [expr {$load + (abs($terminal_x - $x) + abs($terminal_y - $y)) * $::cbu_wire_capacitance}]
  }
  return $load
}

# Lines. Each stage drives its wire and attachments up to the stage load, less
# a repeater's input kept for the next stage, and a clkinv_16 repeater starts
# the next stage as far along as that allows. A region's driver sits on the
# line and drives the way to its region. Leaves and SRAM leaves stay in place,
# and the line's wire reaches them.
proc cbu_build_line {domain points attachments net parity} {
  set items {}
  foreach attachment $attachments {
    lassign $attachment record x y
    lappend items [list [cbu_line_distance $points $x $y] $record $x $y]
  }
  set limit [expr {$::cbu_stage_load - $::cbu_inverter_input}]
  set stage_start 0.0
  set load 0.0
  foreach item [lsort -real -index 0 $items] {
    lassign $item distance record x y
    while {1} {
      set attached [cbu_attachment_load $record $parity $x $y]
      if {($distance - $stage_start) * $::cbu_wire_capacitance + $load + $attached <= $limit} {
        break
      }
      if {$load == 0.0 && $distance <= $stage_start} {
        break
      }
      set reach [expr {min($distance, $stage_start + max(0.0, ($limit - $load) / $::cbu_wire_capacitance))}]
      lassign [cbu_line_point $points $reach] repeater_x repeater_y
      set repeater [cbu_cell $::cbu_inverter clock_line_${domain}_$::cbu_drivers $repeater_x $repeater_y]
      incr ::cbu_drivers
      [$repeater findITerm A] connect $net
      set net [cbu_net clock_line_net_${domain}_$::cbu_drivers]
      [cbu_output $repeater] connect $net
      incr parity
      set stage_start $reach
      set load 0.0
    }
    set load [expr {$load + $attached}]
    if {[lindex $record 2] eq "region"} {
      cbu_terminal $record $net $parity $x $y
    } else {
      cbu_terminal $record $net $parity [lindex $record 0] [lindex $record 1]
    }
  }
}

# macro boxes merged into spans along one axis (0 for x, 1 for y)
proc cbu_spans {axis} {
  set spans {}
  foreach box [lsort -integer -index $axis $::cbu_macro_boxes] {
    set low [lindex $box $axis]
    set high [lindex $box [expr {$axis + 2}]]
    if {[llength $spans] > 0 && $low <= [lindex $spans end 1]} {
      lset spans end 1 [expr {max([lindex $spans end 1], $high)}]
    } else {
      lappend spans [list $low $high]
    }
  }
  return $spans
}

# macro array: columns, the channels between its rows, and the spines
set columns [cbu_spans 0]
set rows [cbu_spans 1]
set ::cbu_channels {}
for {set i 1} {$i < [llength $rows]} {incr i} {
  lappend ::cbu_channels [expr {([lindex $rows [expr {$i - 1}] 1] + [lindex $rows $i 0]) / 2}]
}
set ::cbu_spines {}
set ::cbu_array_x [list [lindex $columns 0 0] [expr {[lindex $columns end 1] + int(2 * ($::env(MACRO_HALO) + 4.0) * $dbu)}]]
set ::cbu_gap_x 0
set ::cbu_far_y 0
if {[llength $columns] > 0} {
  lappend ::cbu_spines [expr {[lindex $columns 0 0] - int($::env(CLOCK_SPINE_OFFSET) * $dbu)}]
  set widest 0
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set gap [expr {[lindex $columns $i 0] - [lindex $columns [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set ::cbu_gap_x [expr {([lindex $columns $i 0] + [lindex $columns [expr {$i - 1}] 1]) / 2}]
    }
  }
  lappend ::cbu_spines $::cbu_gap_x
  set ::cbu_far_y [expr {[lindex $rows 0 0] - int($::env(CLOCK_FAR_MARGIN) * $dbu)}]
}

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
  set channel_leaves {}
  foreach group [cbu_partition $flops $::env(CLOCK_LEAF_SIZE) [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]] {
    lassign [cbu_centroid $group] x y
    set leaf [cbu_cell $::cbu_leaf clock_leaf_${domain}_$leaves $x $y]
    set net [cbu_net clock_leaf_net_${domain}_$leaves]
    [cbu_output $leaf] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    # leaves in a read channel hang on the channel's rib themselves
    set in_channel 0
    if {[llength $sram_pins] > 0 && $x >= [lindex $::cbu_array_x 0] && $x <= [lindex $::cbu_array_x 1]} {
      foreach channel_y $::cbu_channels {
        if {abs($y - $channel_y) <= $::env(CLOCK_RIB_REACH) * $dbu} {
          set in_channel 1
        }
      }
    }
    if {$in_channel} {
      lappend channel_leaves [list $x $y leaf clock_leaf_${domain}_$leaves $net 0]
      dict set ::cbu_regions clock_leaf_${domain}_$leaves $domain
    } else {
      lappend drivers [list $x $y [$leaf findITerm A]]
    }
    incr leaves
  }

  # SRAM leaves, just outside the halo level with the pin; the cell is chosen
  # once the polarity of the net that feeds it is known
  set leaf_offset [expr {int(($::env(MACRO_HALO) + 4.0) * $dbu)}]
  set terminals $channel_leaves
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
    set name clock_sram_leaf_${domain}_$leaves
    set net [cbu_net clock_sram_leaf_net_${domain}_$leaves]
    $iterm connect $net
    lappend terminals [list $x $y sram $name $net 0]
    dict set ::cbu_regions $name $domain
    incr leaves
  }

  # regions, gates apart from the other leaves
  set region_count 0
  foreach {kind members size} [list plain $drivers $::env(CLOCK_REGION_SIZE) gated $gate_drivers $::env(CLOCK_GATED_REGION_SIZE)] {
    if {[llength $members] == 0} {
      continue
    }
    foreach group [cbu_partition $members $size [expr {$::env(CLOCK_REGION_SPAN) * $dbu}]] {
      lassign [cbu_centroid $group] x y
      set net [cbu_net clock_region_net_${domain}_$region_count]
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend terminals [list $x $y region clock_region_${domain}_$region_count $net [expr {$kind eq "plain"}]]
      dict set ::cbu_regions clock_region_${domain}_$region_count $domain
      incr region_count
    }
  }

  # root inverter beside the multiplexer
  lassign [cbu_center $root] root_x root_y
  set root_inverter [cbu_cell $::cbu_inverter clock_root_$domain $root_x $root_y]
  [$root_inverter findITerm A] connect $root_net
  set root_output [cbu_net clock_root_net_$domain]
  [cbu_output $root_inverter] connect $root_output
  set ::cbu_drivers 0

  # The SRAM leaves and the regions north of the array's south edge are far
  # terminals, reached by lines along the channels. The others are near.
  set far {}
  set near {}
  foreach terminal $terminals {
    lassign $terminal x y kind
    if {[llength $sram_pins] > 0 && ($kind eq "sram" || $y >= $::cbu_far_y)} {
      lappend far $terminal
    } else {
      lappend near $terminal
    }
  }

  # far lines
  # A far terminal hangs on the nearest spine (the west channel or the
  # column gap) or rib (a channel between macro rows, reached up the column
  # gap and then east or west along the channel). Each spine and each rib is
  # a line of its own, so the way to the channels carries no load but wire.
  set near_output $root_output
  if {[llength $far] > 0} {
    # the near tree gets a root of its own on the multiplexer output
    set near_root [cbu_cell $::cbu_inverter clock_near_root_$domain $root_x $root_y]
    [$near_root findITerm A] connect $root_net
    set near_output [cbu_net clock_near_root_net_$domain]
    [cbu_output $near_root] connect $near_output

    set lines [dict create]
    foreach terminal $far {
      lassign $terminal x y
      set best_stub 1e12
      foreach spine_x $::cbu_spines {
        set stub [expr {abs($x - $spine_x)}]
        if {$stub < $best_stub} {
          set best_stub $stub
          set line [list spine $spine_x]
          set attach [list $spine_x $y]
        }
      }
      lassign $::cbu_array_x array_x0 array_x1
      if {$x >= $array_x0 && $x <= $array_x1} {
        foreach channel_y $::cbu_channels {
          set stub [expr {abs($y - $channel_y)}]
          if {$stub < $best_stub} {
            set best_stub $stub
            set line [list rib $channel_y [expr {$x < $::cbu_gap_x ? "west" : "east"}]]
            set attach [list $x $channel_y]
          }
        }
      }
      dict lappend lines $line [list $terminal {*}$attach]
    }

    # a line with many terminals is split in two lines at its middle
    foreach line [dict keys $lines] {
      set attachments [dict get $lines $line]
      if {[llength $attachments] > $::env(CLOCK_LINE_TERMINALS)} {
        if {[lindex $line 0] eq "spine"} {
          set attachments [lsort -integer -index 2 $attachments]
        } elseif {[lindex $line 2] eq "east"} {
          set attachments [lsort -integer -index 1 $attachments]
        } else {
          set attachments [lsort -integer -decreasing -index 1 $attachments]
        }
        set middle [expr {[llength $attachments] / 2}]
        dict unset lines $line
        dict set lines [list {*}$line south] [lrange $attachments 0 [expr {$middle - 1}]]
        dict set lines [list {*}$line north] [lrange $attachments $middle end]
      }
    }

    # a root inverter on the multiplexer output for every few lines
    set line_index 0
    set line_root $root_output
    dict for {line attachments} $lines {
      if {$line_index > 0 && $line_index % $::env(CLOCK_ROOT_LINES) == 0} {
        set extra_root [cbu_cell $::cbu_inverter clock_root_${domain}_$line_index $root_x $root_y]
        [$extra_root findITerm A] connect $root_net
        set line_root [cbu_net clock_root_net_${domain}_$line_index]
        [cbu_output $extra_root] connect $line_root
      }
      incr line_index
      set far_end [lindex [lsort -integer -index 2 $attachments] end]
      if {[lindex $line 0] eq "spine"} {
        set points [list [list $root_x $root_y] [list [lindex $line 1] $root_y] [list [lindex $line 1] [lindex $far_end 2]]]
      } else {
        set channel_y [lindex $line 1]
        set ends [lsort -integer -index 1 $attachments]
        set end_x [lindex [expr {[lindex $line 2] eq "west" ? [lindex $ends 0] : [lindex $ends end]}] 1]
        set points [list [list $root_x $root_y] [list $::cbu_gap_x $root_y] [list $::cbu_gap_x $channel_y] [list $end_x $channel_y]]
      }
      set driver [cbu_cell $::cbu_inverter clock_line_${domain}_$::cbu_drivers $root_x $root_y]
      incr ::cbu_drivers
      [$driver findITerm A] connect $line_root
      set net [cbu_net clock_line_net_${domain}_$::cbu_drivers]
      [cbu_output $driver] connect $net
      cbu_build_line $domain $points $attachments $net 2
    }
  }

  # near tree
  if {[llength $near] > 0} {
    cbu_near_tree $domain $near $near_output 1 $root_x $root_y $::cbu_stage_load
  }

  utl::info FLW 984 [format "%s tree: %d ungated sinks, %d gates and %d copies, %d leaves, %d regions, %d far and %d near terminals, %d line and branch drivers" \
    $domain [expr {[llength $flops] + [llength $sram_pins]}] [llength $gates] $copies $leaves $region_count \
    [llength $far] [llength $near] $::cbu_drivers]
}
utl::info FLW 985 "clock tree cells added: $::cbu_cells"
