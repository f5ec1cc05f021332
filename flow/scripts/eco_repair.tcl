source $::env(SCRIPTS_DIR)/load.tcl

# One mode at one corner a session, as sign-off times them. With both
# corners loaded, at_mean_arrival picks the register nearest the mean of
# both, and in one session with several modes each mode's choice took in
# the other modes' arrivals (test_clk in capture against shift's registers).
# In the flow's mode-free view with both corners, run 17's final database
# timed scan_in from a test_clk register 0.33 ns later than sign-off's at ss,
# and its hold read +0.190 ns where sign-off found -0.138 ns.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {$mode ni {func shift capture} || $corner ni {slow fast}} {
  error "eco_repair.tcl: unknown mode $mode or corner $corner"
}
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_$corner.spef

# libraries and database
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_ODB)

# layer_rc.tcl sets both corners, so the other corner's lines are dropped.
foreach command {set_layer_rc set_wire_rc} {
  rename $command cbu_$command
  proc $command {args} [format {
    if {[lindex $args [expr {[lsearch -exact $args -corner] + 1}]] eq $::env(ECO_CORNER)} {
      cbu_%s {*}$args
    }
  } $command]
}
source $::env(LAYER_PARASITICS_FILE)

remove_fillers

set block [ord::get_db_block]

# sedfxtp_4
# At ss its output falls 0.29 to 0.33 ns later than the sedfxtp_2's up to
# 0.1 pF, and its slower edge is slower than the sedfxtp_2's up to about
# 0.25 pF. Thirty of run 23's 41 failing endpoints at ss were reached from
# one of them (update_address[7] of the prefetch, 1.60 ns clock to Q for
# 36 fF), and with the 215 sedfxtp_4 cells swapped to sedfxtp_2 on its
# extracted database the worst setup slack went from -0.189 to -0.100 ns.
# The first session swaps them, and no session uses the cell. The swap is
# made in the database before any parasitics are read, since the estimator
# stops on a cell replaced by the timer once it holds the SPEF (EST-0104).
if {[env_var_equals ECO_REPAIR_DESIGN 1] && [env_var_exists_and_non_empty ECO_OUTPUT_ODB]} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__sedfxtp_2]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sedfxtp_4"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "eco sedfxtp_4 cells swapped to sedfxtp_2: $swapped"
}

# placement estimates
# They lie under the extraction, so that nets made by repair have a wire
# (without them, run 9's repair drove 643 fF from a clkbuf_1 that it had
# sized for none). Against the maximum-rule extraction of run 22's routed
# database, the slow corner's estimates gave 1.29 times less wire capacitance
# on the nets that the router had not detoured (1.19 under 20 um, 1.32 from
# 400 um), and seq_clk endpoints within 0.3 ns of failing read 0.69 ns more
# slack on them than extracted. With the signal wire's resistance and
# capacitance scaled by 1.3 that fell to 0.03 ns, so repair now sizes new and
# changed nets for the wire that routing gives them.
if {$::env(ECO_CORNER) eq "slow"} {
  set scene [sta::find_scene slow]
  set per_um [sta::unit_scale distance]
  set_wire_rc -corner slow -signal \
    -resistance [expr {1.3 * [est::wire_signal_resistance $scene] * $per_um / [sta::unit_scale resistance]}] \
    -capacitance [expr {1.3 * [est::wire_signal_capacitance $scene] * $per_um / [sta::unit_scale capacitance]}]
}
estimate_parasitics -placement

# detoured nets
# The route stage's global router sent some nets far round crowded gcells
# (run 22: 1,623 um of wire, 724 um of it on met1, for a two-pin net of the
# condition tree with pins 350 um apart, and 0.31 pF in place of 0.11 on a
# seven-pin net of the worst setup path). The first session takes the wiring
# off every net whose extracted wire capacitance is over 1.5 times its
# estimate and over 30 fF, and the routing session routes it again. Without
# the route stage's derating, a global route of run 22's 252 such nets was a
# third shorter. The SRAM read nets are among them where the router went
# round their macro's pin edge. Diodes that antenna repair put on a net stay,
# about 1 fF each, because the repair names a new diode after the count of
# diodes in the block, and removing any made it reuse a name and stop.
if {[env_var_equals ECO_RELEASE_DETOURS 1]} {
  set scene [sta::cmd_scene]
  set estimates [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    dict set estimates [$net getName] [list $net $sta_net [$sta_net wire_capacitance $scene max]]
  }
  read_spef $spef
  set released 0
  dict for {name entry} $estimates {
    lassign $entry net sta_net estimate
    set extracted [$sta_net wire_capacitance $scene max]
    if {$extracted > 1.5 * $estimate && $extracted > 30e-15} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "eco detoured nets released: $released"
}

# nets changed by earlier sessions
# The SPEF is of the stage's input, so a net that an earlier session split
# or rewired, or whose wiring was taken off above, would get its old wire
# back from it (the whole net's load on a driver that now drives one
# buffer). Such nets keep their estimates.
proc cbu_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      lappend terms [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
      lappend terms [$term getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set rewired {}
if {[env_var_exists_and_non_empty ECO_ORIGINAL_ODB] && $::env(ECO_INPUT_ODB) ne $::env(ECO_ORIGINAL_ODB)} {
  set original_db [odb::dbDatabase_create]
  odb::read_db $original_db $::env(RESULTS_DIR)/$::env(ECO_ORIGINAL_ODB)
  set pins_before [cbu_pins [[$original_db getChip] getBlock]]
  odb::dbDatabase_destroy $original_db
  dict for {name terms} [cbu_pins [ord::get_db_block]] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
      set net [sta::find_net $name]
      if {$net eq "NULL"} {
        error "eco_repair.tcl: net $name not found by the timer"
      }
      lappend rewired $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      error "eco_repair.tcl: net [$net getName] not found by the timer"
    }
    lappend rewired $sta_net
  }
}
set rewired [lsort -unique $rewired]
puts "eco nets rewired by earlier sessions: [llength $rewired]"

proc cbu_read_spef {file} {
  read_spef $file
  foreach net $::rewired {
    est::estimate_parasitic_net $net
  }
}

# parasitics and constraints
# The SPEF is read again after the constraints, as sign-off does, because
# the timer keeps the reduced models that the arrival search made.
cbu_read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(CBU_SDC_FILE)
set_propagated_clock [all_clocks]

# timer settings as sign-off's
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
cbu_read_spef $spef

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set_dont_use sky130_fd_sc_hd__sedfxtp_4

proc cbu_report {label} {
  puts "eco $::env(ECO_MODE) $::env(ECO_CORNER) $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -group_path_count 10 -format end -digits 3
  report_checks -path_delay min -group_path_count 10 -format end -digits 3
}

# Without an output database the session only reports, with the worst path
# of each kind in full.
cbu_report "before repair"
if {![env_var_exists_and_non_empty ECO_OUTPUT_ODB]} {
  report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 3
} else {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {[env_var_equals ECO_REPAIR_DESIGN 1]} {
    # test_mode and scan_en are constant in every mode, and repair passes
    # over the nets of a constant, though sign-off checks their slew (run 19:
    # 408 scan enable pins of clock gate copies over the limit after its
    # first session). Their constants are lifted while the design is repaired.
    set constants {}
    foreach port [get_ports {test_mode scan_en}] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend constants $port $value
        unset_case_analysis $port
      }
    }
    repair_design -verbose -slew_margin 10 -cap_margin 10
    foreach {port value} $constants {
      set_case_analysis $value $port
    }
    puts "eco test port constants lifted for design repair: [expr {[llength $constants] / 2}]"
  }

  # scan_en fall
  # Capture at ss is the view in which the scan_en fall check times the
  # fall, so this session lifts the scan_en constant, reads the bound on the
  # fall and repairs the scan_en tree to it before scan_en is held again. In
  # func, test_clk reaches no register and the fall would count from the
  # bare test_clk edge, 2.5 ns earlier than from capture's reference register
  # on run 21's clock tree.
  if {$::env(ECO_MODE) eq "capture" && $::env(ECO_CORNER) eq "slow"} {
    set scan_en_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(CBU_SCAN_EN_SDC_FILE)
    puts "eco scan_en fall before repair"
    report_checks -path_delay max -fall_from [get_ports scan_en] -format full -fields {slew cap fanout} -digits 3
    repair_timing -setup -verbose -repair_tns 100 -setup_margin 0.05 -skip_last_gasp -skip_buffer_removal
    puts "eco scan_en fall after repair, estimated parasitics on the changed nets"
    report_checks -path_delay max -fall_from [get_ports scan_en] -format full -fields {slew cap fanout} -digits 3
    set_case_analysis $scan_en_value [get_ports scan_en]
  }

  # Setup repair may remove buffers. Run 22's worst paths crossed the south
  # band on chains of a dozen buf_2 wire buffers about 100 um apart (the slot
  # select of a stream buffer, 5.8 ns from x = 330 to 1,490 um), which sizing
  # alone left at -0.250 ns after the first session on run 22's routed
  # database, and with removal allowed at -0.032 ns (13 buffers removed).
  repair_timing -setup -verbose -repair_tns 100 -setup_margin 0.05 -skip_last_gasp
  repair_timing -hold -verbose -hold_margin 0.05 -max_buffer_percent 5
  cbu_report "after repair, estimated parasitics on the changed nets"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
}
