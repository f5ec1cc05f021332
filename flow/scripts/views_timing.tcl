# openroad takes no script arguments. VIEWS_STEP is constraints, which writes
# the mode's SDC as sign-off reads it, insertion, which writes the clock
# insertion rows under the same constraints, or model, which writes the
# Liberty view from that SDC. One corner and one mode are loaded in each
# session.
foreach name {VIEWS_STEP VIEWS_ODB VIEWS_DIR VIEWS_CORNER VIEWS_MODE VIEWS_SDC VIEWS_SCAN_EN_SDC VIEWS_ROOT VIEWS_RUN VIEWS_COMMIT PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set name cbu_${mode}_$corner
set stamp "mode $mode, corner $corner, run $::env(VIEWS_RUN), commit $::env(VIEWS_COMMIT)"
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner] || $mode ni {func shift capture} || $step ni {constraints insertion model}} {
  puts "ERROR: no views for step $step, mode $mode, corner $corner"
  exit 1
}

# libraries, layout and parasitics
# The SRAM has a typical view only, which every corner uses.
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set spef $views/cbu_$corner.spef
foreach file [concat $libraries [list $::env(VIEWS_ODB) $spef]] {
  if {![file readable $file]} {
    puts "ERROR: cannot read $file"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $spef

# constraints
if {$step in {constraints insertion}} {
  foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
    set ::$variable $value
    set ::env($variable) $value
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(VIEWS_ROOT)
  source $::env(VIEWS_SDC)
  cd $here
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
if {$step eq "constraints"} {
  proc write_stamped_sdc {file title sources} {
    write_sdc -no_timestamp -digits 6 $file.raw
    set in [open $file.raw]
    set out [open $file w]
    puts $out "# $title, $::stamp"
    puts $out "# written by flow/scripts/views_timing.tcl from $sources on [file tail $::env(VIEWS_ODB)] with [file tail $::spef]"
    fcopy $in $out
    close $in
    close $out
    file delete $file.raw
  }
  write_stamped_sdc $views/$name.sdc "cbu constraints as sign-off reads them" [file tail $::env(VIEWS_SDC)]

  # scan_en fall
  # Capture holds scan_en low, so the chip's timing of its fall gets the
  # capture constraints with scan_en free and the bound that the
  # implementation view reads.
  if {$mode eq "capture"} {
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(VIEWS_SCAN_EN_SDC)
    write_stamped_sdc $views/cbu_scan_en_fall_$corner.sdc "cbu constraints for the fall of scan_en in capture" \
      "[file tail $::env(VIEWS_SDC)] and [file tail $::env(VIEWS_SCAN_EN_SDC)]"
  }
  exit 0
}

# The timing model adds the driving cell of the clock port to every arc, so
# the mode's SDC is read with its set_driving_cell lines skipped.
if {$step eq "model"} {
  if {![file readable $views/$name.sdc]} {
    puts "ERROR: cannot read $views/$name.sdc"
    exit 1
  }
  rename set_driving_cell real_set_driving_cell
  set skipped_drivers 0
  proc set_driving_cell {args} {
    incr ::skipped_drivers
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $views/$name.sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed || [regexp -line {^\[(WARNING|ERROR)} $text]} {
    puts "ERROR: $name.sdc does not read back cleanly: $message"
    exit 1
  }
  rename set_driving_cell {}
  rename real_set_driving_cell set_driving_cell
  set_operating_conditions -analysis_type on_chip_variation

  write_timing_model -library_name $name -cell_name cbu $views/$name.lib.raw
}

# clock insertion
# The rows of the insertion table are read with the SDC's driving cells, as
# the clock-tree check reads the tree. Without them the clock pins see an
# ideal edge, and run 24's seq_clk sinks came out 0.25 ns earlier at ss than
# the check's figures. The Liberty's clock tree paths are read without
# them, since a tool that reads the model adds its own driver.
# Each clock's sinks are the register and SRAM clock pins that it reaches in
# this mode. The OCC control registers run on the free clock ahead of the OCC
# and are left out. Latest arrivals are read first with the SDC's derates,
# then earliest and latest without them.
# The OCC gate latch opens on the clock's falling edge, and the timer carries
# that edge through the latch and the functional leg's enable input into
# the whole tree, so run 22's views gave seq_clk a latest rising arrival of
# 10.412 ns (the falling edge at 6 ns plus 4.4 ns). The enable input's arc
# is cut here, as in the clock-tree script.
set_disable_timing -from C -to Y [get_cells {u_seq_occ/u_mux/u_leg0 u_adc_occ/u_mux/u_leg0}]
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[string match u_seq_occ/* $pin_name] || [string match u_adc_occ/* $pin_name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 1} {
    puts "ERROR: $pin_name has [llength $clocks] clocks in $mode"
    exit 1
  }
  if {[llength $clocks] == 1} {
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
  }
}
if {[dict size $sinks] == 0} {
  puts "ERROR: no clocked register in $mode"
  exit 1
}

# Every clock has a 50% duty cycle, so a sink behind an odd number of
# inversions shows its fall before its rise.
proc latencies {pins period side} {
  set rise {}
  set fall {}
  foreach pin $pins {
    set at_rise [get_property $pin arrival_${side}_rise]
    set at_fall [get_property $pin arrival_${side}_fall]
    if {![string is double -strict $at_rise] || ![string is double -strict $at_fall] || abs($at_rise) > 1e6 || abs($at_fall) > 1e6} {
      puts "ERROR: no propagated arrival at [get_full_name $pin]"
      exit 1
    }
    if {$at_fall >= $at_rise} {
      lappend rise $at_rise
      lappend fall [expr {$at_fall - $period / 2.0}]
    } else {
      lappend rise $at_fall
      lappend fall [expr {$at_rise - $period / 2.0}]
    }
  }
  return [list [lsort -real $rise] [lsort -real $fall]]
}

set insertion [dict create]
dict for {clock pins} $sinks {
  set period [get_property [get_clocks $clock] period]
  dict set insertion $clock derated [lindex [latencies $pins $period max] 0 end]
}
unset_timing_derate
dict for {clock pins} $sinks {
  set period [get_property [get_clocks $clock] period]
  lassign [latencies $pins $period min] early_rise early_fall
  lassign [latencies $pins $period max] late_rise late_fall
  set memories 0
  foreach pin $pins {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      incr memories
    }
  }
  dict set insertion $clock sinks [llength $pins]
  dict set insertion $clock memories $memories
  dict set insertion $clock min [list [lindex $early_rise 0] [lindex $early_fall 0]]
  dict set insertion $clock max [list [lindex $late_rise end] [lindex $late_fall end]]
}

if {$step eq "insertion"} {
  set table [open $views/$name.insertion w]
  dict for {clock values} $insertion {
    puts $table [format "%-8s %-13s %-9s %6d %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $mode $corner $clock \
      [dict get $values sinks] [dict get $values memories] {*}[dict get $values min] {*}[dict get $values max] \
      [dict get $values derated]]
  }
  close $table
  exit 0
}

# Liberty
# write_timing_model takes its clock tree paths over every register, the OCC
# control registers too, so they are replaced by the insertion above. It also
# writes the supply ports as signal inputs, which become pg_pins here.
proc tree_path {type rise fall} {
  return [list \
    "      timing() \{" \
    "        timing_sense : positive_unate;" \
    "        timing_type : $type;" \
    "        cell_rise(scalar) \{" \
    [format "          values(\"%.5f\");" $rise] \
    "        \}" \
    "        cell_fall(scalar) \{" \
    [format "          values(\"%.5f\");" $fall] \
    "        \}" \
    "      \}"]
}

set in [open $views/$name.lib.raw]
set lines [split [read $in] "\n"]
close $in
set out {}
set depth 0
set pin ""
set pin_depth -1
set group {}
set group_depth -1
set comments 0
set voltages 0
set supplies 0
set replaced 0
set added 0
foreach line $lines {
  set next [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$group_depth >= 0} {
    lappend group $line
    if {$next == $group_depth} {
      set text [join $group "\n"]
      if {[regexp {timing_type : (min|max)_clock_tree_path;} $text]} {
        incr replaced
      } elseif {[regexp {^(\s*)pin\("(VPWR|VGND)"\)} $text -> indent supply]} {
        lappend out "${indent}pg_pin(\"$supply\") \{" "$indent  voltage_name : $supply;" \
          "$indent  pg_type : [expr {$supply eq "VPWR" ? "primary_power" : "primary_ground"}];" "$indent\}"
        incr supplies
      } else {
        lappend out {*}$group
      }
      set group {}
      set group_depth -1
    }
  } elseif {[regexp {^\s*(timing\(\)|pin\("VPWR"\)|pin\("VGND"\))\s*\{} $line]} {
    set group [list $line]
    set group_depth $depth
  } elseif {[regexp {^(\s*comment\s*:\s*)"";$} $line -> prefix]} {
    lappend out "$prefix\"cbu, $stamp, made by flow/scripts/views_timing.tcl\";"
    incr comments
  } elseif {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);$} $line -> indent volts]} {
    lappend out $line "${indent}voltage_map (VPWR, $volts);" "${indent}voltage_map (VGND, 0.00);"
    incr voltages
  } else {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin_name]} {
      set pin $pin_name
      set pin_depth $depth
    } elseif {$pin ne "" && $next == $pin_depth} {
      if {[dict exists $insertion $pin]} {
        lappend out {*}[tree_path min_clock_tree_path {*}[dict get $insertion $pin min]]
        lappend out {*}[tree_path max_clock_tree_path {*}[dict get $insertion $pin max]]
        incr added
      }
      set pin ""
    }
    lappend out $line
  }
  set depth $next
}
if {$comments != 1 || $voltages != 1 || $supplies != 2 || $added != [dict size $insertion] || $depth != 0} {
  puts "ERROR: $name.lib: $comments comments, $voltages voltages, $supplies supply pins, clock tree paths on $added of [dict size $insertion] clocks"
  exit 1
}
set stream [open $views/$name.lib w]
puts -nonewline $stream [join $out "\n"]
close $stream
file delete $views/$name.lib.raw
puts "$name.lib: $skipped_drivers driving cells skipped, $replaced clock tree paths of the timer replaced, insertion on [join [dict keys $insertion] ", "]"
