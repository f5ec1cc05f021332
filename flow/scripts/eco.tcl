source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 5_route.sdc
set block [ord::get_db_block]

# pins and places of every net
proc cbu_net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]
    }
    foreach term [$net getBTerms] {
      lappend pins [$term getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# The repair sessions changed the stage's input database, which is read
# here beside the repaired one to find the new and changed cells and nets.
set original_db [odb::dbDatabase_create]
odb::read_db $original_db $::env(RESULTS_DIR)/$::env(ECO_ORIGINAL_ODB)
set original [[$original_db getChip] getBlock]
set shapes_before [cbu_net_shapes $original]
set insts_before [dict create]
foreach inst [$original getInsts] {
  dict set insts_before [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $original_db

remove_fillers

# The router records the nets that the edits below touch.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
global_route -start_incremental -allow_congestion

# Only new and resized cells are legalized, so that routed neighbours stay.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# re-route every net whose pins changed or moved
# The router only sees edits made in this session, so each changed net is
# connected again to one of its pins to mark it for the incremental route.
proc cbu_touch {net} {
  set term [lindex [$net getITerms] 0]
  if {$term eq ""} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term disconnect
  $term connect $net
  $net setDoNotTouch $held
}

set shapes_after [cbu_net_shapes $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq [dict get $shapes_after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  cbu_touch $net
  incr changed
}

# The detailed router lost the access to flop reset pins on untouched reset
# nets in every ECO trial (DRT-1231 on RESET_B of sdfrtp cells, a few pins a
# pass, different ones each time), so the reset nets are routed again too.
set resets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "RESET_B"} {
      odb::dbWire_destroy [$net getWire]
      incr resets
      break
    }
  }
}
puts "eco nets to route: $changed with changed pins, $resets reset nets"

global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_repaired.odb

# detoured nets
# The incremental global route counts the routed wires as full and sent some
# re-routed nets millimetres round the condition tree (net11035 of run 9 took
# 4,267 um for pins 350 um apart, and run 10 signed off at -2.66 ns through
# such a net). A net whose guides span more than twice its pins' half
# perimeter plus 100 um is given guides over its pins' box widened by six
# gcells, less the macros, on every layer, and the detailed router finds room
# there. With two gcells and the macros inside the box, 82 violations were
# left after 20 passes.
proc cbu_overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

set ::cbu_original_guides [dict create]

proc cbu_widen_detoured_guides {block} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set grid_x [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set guide_layers {}
  foreach name {li1 met1 met2 met3 met4} {
    lappend guide_layers [$tech findLayer $name]
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macro_boxes [$inst getBBox]
    }
  }

  # Run 20's incremental global route gave 153 new nets of the first
  # repair session no guides at all, even when they were marked again, and
  # the detailed router left them unrouted. Such a net gets a path of
  # guides from its driver to each sink, which is less area than the
  # widened box over its pins (up to 800 um across). The ECO stage's
  # detailed router went past 45 GB in run 21 with the boxes and in run 22
  # with the paths, so that memory has another cause.
  set widened 0
  set unguided 0
  set pathed 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $::cbu_original_guides [$net getName]]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pins [$net getTermBBox]
    set pin_span [expr {[$pins xMax] - [$pins xMin] + [$pins yMax] - [$pins yMin]}]
    set column_first [expr {max(0, [$pins xMin] / $gcell - 6)}]
    set column_last [expr {[$pins xMax] / $gcell + 6}]
    set row_first [expr {max(0, [$pins yMin] / $gcell - 6)}]
    set row_last [expr {[$pins yMax] / $gcell + 6}]
    if {[llength $guides] == 0} {
      incr unguided
      set strips [cbu_path_strips $net $gcell $macro_boxes]
      if {[llength $strips] > 0} {
        foreach box $strips {
          cbu_guide_box $net $guide_layers $box
        }
        incr pathed
        continue
      }
    } else {
      set x_values {}
      set y_values {}
      foreach guide $guides {
        set box [$guide getBox]
        lappend x_values [$box xMin] [$box xMax]
        lappend y_values [$box yMin] [$box yMax]
      }
      set guide_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] \
        + [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
      set inside [expr {[tcl::mathfunc::min {*}$x_values] >= $column_first * $gcell \
        && [tcl::mathfunc::max {*}$x_values] <= ($column_last + 1) * $gcell \
        && [tcl::mathfunc::min {*}$y_values] >= $row_first * $gcell \
        && [tcl::mathfunc::max {*}$y_values] <= ($row_last + 1) * $gcell}]
      if {$inside || $guide_span <= 2 * $pin_span + 100 * $dbu} {
        continue
      }
    }

    # gcell rows of the widened box, cut where a macro lies unless a pin is there
    set pin_boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      lappend pin_boxes [$term getBBox]
    }
    set rows {}
    for {set row $row_first} {$row <= $row_last} {incr row} {
      set y0 [expr {$row * $gcell}]
      set y1 [expr {$y0 + $gcell}]
      set start -1
      for {set column $column_first} {$column <= $column_last + 1} {incr column} {
        set x0 [expr {$column * $gcell}]
        set x1 [expr {$x0 + $gcell}]
        set free [expr {$column <= $column_last}]
        if {$free} {
          foreach box $macro_boxes {
            if {[cbu_overlaps $box $x0 $y0 $x1 $y1]} {
              set free 0
              break
            }
          }
        }
        if {!$free && $column <= $column_last} {
          foreach box $pin_boxes {
            if {[cbu_overlaps $box $x0 $y0 $x1 $y1]} {
              set free 1
              break
            }
          }
        }
        if {$free && $start < 0} {
          set start $x0
        } elseif {!$free && $start >= 0} {
          lappend rows [odb::new_Rect $start $y0 $x0 $y1]
          set start -1
        }
      }
    }

    set original {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend original [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
    dict set ::cbu_original_guides [$net getName] $original
    foreach box $rows {
      cbu_guide_box $net $guide_layers $box
    }
    incr widened
  }
  puts "eco nets without a global route: $unguided, $pathed given paths of guides"
  puts "eco nets given widened guides: $widened"
}

proc cbu_guide_box {net guide_layers box} {
  for {set index 0} {$index < [llength $guide_layers]} {incr index} {
    set layer [lindex $guide_layers $index]
    odb::dbGuide_create $net $layer $layer $box 0
    if {$index + 1 < [llength $guide_layers]} {
      odb::dbGuide_create $net $layer [lindex $guide_layers [expr {$index + 1}]] $box 0
    }
  }
}

# guide strips three gcells wide from the driver to each sink, along one
# of the two L shapes that stays off the macros, or none where both cross one
proc cbu_path_strips {net gcell macro_boxes} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set source [$driver getBBox]
  } elseif {[llength [$net getBTerms]] > 0} {
    set source [[lindex [$net getBTerms] 0] getBBox]
  } else {
    return {}
  }
  set column [expr {([$source xMin] + [$source xMax]) / 2 / $gcell}]
  set row [expr {([$source yMin] + [$source yMax]) / 2 / $gcell}]

  # A pin on a macro's edge lies inside its box, so the macros are shrunk by
  # two gcells for the test.
  set inner {}
  foreach box $macro_boxes {
    lappend inner [list [expr {[$box xMin] + 2 * $gcell}] [expr {[$box yMin] + 2 * $gcell}] \
      [expr {[$box xMax] - 2 * $gcell}] [expr {[$box yMax] - 2 * $gcell}]]
  }

  set die [[$net getBlock] getDieArea]
  set strips {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {$term eq $driver} {
      continue
    }
    set box [$term getBBox]
    set sink_column [expr {([$box xMin] + [$box xMax]) / 2 / $gcell}]
    set sink_row [expr {([$box yMin] + [$box yMax]) / 2 / $gcell}]
    set chosen {}
    foreach corner [list [list $sink_column $row] [list $column $sink_row]] {
      lassign $corner corner_column corner_row
      set legs {}
      foreach {column_a row_a column_b row_b} [list $column $row $corner_column $corner_row \
          $corner_column $corner_row $sink_column $sink_row] {
        set x0 [expr {(min($column_a, $column_b) - 1) * $gcell}]
        set y0 [expr {(min($row_a, $row_b) - 1) * $gcell}]
        set x1 [expr {(max($column_a, $column_b) + 2) * $gcell}]
        set y1 [expr {(max($row_a, $row_b) + 2) * $gcell}]
        lappend legs [list [expr {max([$die xMin], $x0)}] [expr {max([$die yMin], $y0)}] \
          [expr {min([$die xMax], $x1)}] [expr {min([$die yMax], $y1)}]]
      }
      set blocked 0
      foreach leg $legs {
        lassign $leg x0 y0 x1 y1
        foreach macro $inner {
          lassign $macro mx0 my0 mx1 my1
          if {$mx0 < $x1 && $x0 < $mx1 && $my0 < $y1 && $y0 < $my1} {
            set blocked 1
          }
        }
      }
      if {!$blocked} {
        set chosen $legs
        break
      }
    }
    if {[llength $chosen] == 0} {
      return {}
    }
    foreach leg $chosen {
      lappend strips [odb::new_Rect {*}$leg]
    }
  }
  return $strips
}

# A widened net that the router could not finish inside its box (run 11:
# one net in the gap between the macro columns, 132 shorts against an SRAM)
# gets its global route's guides back and is routed again along them.
proc cbu_restore_failed_widenings {block report} {
  set channel [open $report r]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  set restored 0
  foreach name [lsort -unique $names] {
    if {![dict exists $::cbu_original_guides $name] || [dict get $::cbu_original_guides $name] eq "restored"} {
      continue
    }
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach item [dict get $::cbu_original_guides $name] {
      lassign $item layer via_layer x0 y0 x1 y1 congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::cbu_original_guides $name restored
    incr restored
  }
  puts "eco widened nets given their global route back: $restored"
  return $restored
}

# The detailed router can stop on a pin without an access point (DRT-1231)
# on a net whose wiring now blocks it, though its own pins did not move. The
# wiring of those nets is removed and the route repeated, at most four times.
proc cbu_inaccessible_pins {log_file start} {
  set channel [open $log_file r]
  seek $channel $start
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

# At most 20 router iterations: the first trial on run 9's database needed
# 8, and a route that has not converged by then is left to sign-off's DRC.
proc cbu_detailed_route {block report} {
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for {set attempt 1} {1} {incr attempt} {
    flush stdout
    set start [file size $log_file]
    cbu_widen_detoured_guides $block
    if {![catch {detailed_route -output_drc $report -droute_end_iter 20 -verbose 1} message]} {
      if {$attempt < 4 && [cbu_restore_failed_widenings $block $report] > 0} {
        continue
      }
      return
    }
    flush stdout
    set pins [cbu_inaccessible_pins $log_file $start]
    if {$attempt == 4 || [llength $pins] == 0} {
      error $message
    }
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set wire [[$term getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco detailed route $attempt stopped on [llength $pins] pins without an access point, routed again"
  }
}

set drc_report $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt
cbu_detailed_route $block $drc_report

# antenna repair on the detailed wiring
# A diode on a do-not-touch net stops the repair (ODB-0373), so the SRAM read
# nets are released here, once timing repair is over. Each round routes the
# whole block again, so the repair takes the route stage's margin of 30%
# (run 17, at 10%: 178, 18, 6, 1 and 1 nets in five rounds).
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
for {set round 1} {[check_antennas] > 0 && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  repair_antennas -ratio_margin 30 -allow_congestion
  cbu_detailed_route $block $drc_report
}

check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log

# Antenna diodes and fillers are placed without the conb_1 padding, as in
# the route stage's fill. With the padding still set, check_placement read
# one of them beside a conb_1 as a fault and stopped run 18's ECO stage
# (DPL-0033).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
