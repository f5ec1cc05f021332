source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 5_route.sdc
set block [ord::get_db_block]

# pins and places of every net
# Each pin is one record. Sorted as one flat list, two delay cells on one net
# that exchanged masters in place looked unchanged, and run 25's routing
# session kept the old wiring of two clock nets (clock_delay_net_7213249 and
# clock_delay_net_2413201), which left one without a connection in the
# extraction (STA-1670).
proc cbu_net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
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

# global route of the nets without wiring
# The global router takes the wiring of every other net as blockage, so the
# capacity that it sees is already what is left, and the route stage's
# derating of 0.2 is not applied again. With it, run 22's repaired database
# overflowed 2,857 gcells and 34 nets took detours of up to 2.6 mm for pins
# 0.4 mm apart; without it, 40 gcells and no detour.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
global_route -allow_congestion -congestion_iterations 20

set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unguided
  }
}
puts "eco nets without wiring or guides: $unguided"
if {$unguided > 0} {
  utl::error FLW 961 "$unguided nets have neither wiring nor a global route."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_repaired.odb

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
    if {![catch {detailed_route -output_drc $report -droute_end_iter 20 -verbose 1} message]} {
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
# nets are released while it runs and held again after it, for the next
# round's repair sessions. Run 24 released them for good in its first round,
# and its second round put a buffer between capture_data[88] and its SRAM
# pin. Each round routes the whole block again, so the repair takes the
# route stage's margin of 30% (run 17, at 10%: 178, 18, 6, 1 and 1 nets in
# five rounds).
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
for {set round 1} {[check_antennas] > 0 && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  repair_antennas -ratio_margin 30 -allow_congestion
  cbu_detailed_route $block $drc_report
}
foreach net $held {
  $net setDoNotTouch 1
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
