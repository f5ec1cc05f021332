# openroad takes no script arguments, so the run is set by environment
# variables. SCAN_EN_FALL_PARASITICS names a SPEF extracted with the kit's
# maximum rules, or is placement or global_routing to estimate them.
# SCAN_EN_FALL_CLOCKS is ideal for a database without a clock tree.

source [file join [file dirname [info script]] layout_inputs.tcl]
cbu_need_env {SCAN_EN_FALL_ODB SCAN_EN_FALL_PARASITICS SCAN_EN_FALL_SDC FLOW_SDC FLOW_HOME MACRO_VIEWS PDK_ROOT}

set parasitics $::env(SCAN_EN_FALL_PARASITICS)
set clocks propagated
if {[info exists ::env(SCAN_EN_FALL_CLOCKS)] && $::env(SCAN_EN_FALL_CLOCKS) ne ""} {
  set clocks $::env(SCAN_EN_FALL_CLOCKS)
}
if {$clocks ni {propagated ideal}} {
  cbu_stop "unknown clocks $clocks"
}

# libraries and design
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $::env(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib]
set inputs [concat $libraries [list $::env(SCAN_EN_FALL_ODB) $::env(FLOW_SDC) $::env(SCAN_EN_FALL_SDC)]]
if {$parasitics ni {placement global_routing}} {
  lappend inputs $parasitics
}
cbu_need_files $inputs

# the maximum rules at the slow corner
if {$parasitics ni {placement global_routing}} {
  set rules [cbu_spef_rules $parasitics max]
}

define_corners slow
foreach library $libraries {
  read_liberty -corner slow $library
}
read_db $::env(SCAN_EN_FALL_ODB)

# changes of a test case, made in memory only
set edited [expr {[info exists ::env(SCAN_EN_FALL_EDIT)] && $::env(SCAN_EN_FALL_EDIT) ne ""}]
if {$edited} {
  source $::env(SCAN_EN_FALL_EDIT)
}

# constraints
# Capture holds scan_en low, so its constant is lifted and the bound on its
# fall is read, as the implementation view reads it. test_mode stays high.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) capture
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SCAN_EN_FALL_SDC)

if {$parasitics in {placement global_routing}} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -$parasitics
  set parasitics_note "estimated from $parasitics"
} else {
  read_spef $parasitics
  set parasitics_note "read from $parasitics (maximum rules)"
}

foreach clock [all_clocks] {
  if {[get_property $clock is_propagated] != ($clocks eq "propagated")} {
    cbu_stop "clock [get_name $clock] is not $clocks"
  }
}

# scan enable pins
set scan_cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__s*df*" *]
set gate_cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set pin_kinds [dict create]
set targets {}
foreach {kind cells} [list flop $scan_cells gate $gate_cells] {
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
    if {[llength $pin] != 1} {
      cbu_stop "[get_full_name $cell] has no SCE pin"
    }
    dict set pin_kinds [get_full_name $pin] $kind
    lappend targets $pin
  }
}
set flop_count [llength $scan_cells]
set gate_count [llength $gate_cells]
if {$flop_count == 0 || $gate_count == 0} {
  cbu_stop "found $flop_count scan flops and $gate_count sdlclkp gates"
}

# scan_en tree
# Every net from the port through buffers and inverters must have
# parasitics, since a SPEF of another database would leave the tree on pin
# loads alone. The nets that a test case adds have none.
if {$parasitics ni {placement global_routing}} {
  if {$edited} {
    append parasitics_note ", tree nets not checked after the test case"
  } else {
    set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
    if {$port_net eq "NULL"} {
      cbu_stop "scan_en has no net"
    }
    set in_tree [dict create]
    set front [get_nets [$port_net getName]]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        dict set in_tree [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          set library_cell [get_lib_cells -quiet -of_objects $cell]
          if {$library_cell eq "" || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            continue
          }
          set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          if {$output_net ni {"" NULL}} {
            lappend next $output_net
          }
        }
      }
      set front $next
    }

    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      cbu_stop "cannot read the annotation report"
    }
    set listed 0
    set bare {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      incr listed
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        cbu_stop "cannot find $name of the annotation report"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [dict exists $in_tree [get_full_name $net]]} {
        lappend bare [get_full_name $net]
      }
    }
    if {$listed < $unannotated} {
      cbu_stop "the annotation report counts $unannotated unannotated drivers and lists $listed"
    }
    if {[llength $bare] > 0} {
      cbu_stop "[llength $bare] nets of the scan_en tree lack parasitics, for example [lrange $bare 0 4]"
    }
    append parasitics_note ", all [dict size $in_tree] nets of the scan_en tree annotated"
  }
}

# paths
# One path a pin, from the fall at the port. A pin without a path under the
# bound is not measured, and fails.
set ends [find_timing_paths -fall_from [get_ports scan_en] -to $targets -path_delay max \
  -group_path_count [expr {[llength $targets] + 1}] -endpoint_path_count 1]

set found [dict create]
set rows {}
set bound ""
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  if {![dict exists $pin_kinds $name] || [dict exists $found $name]} {
    continue
  }
  if {![$end is_path_delay]} {
    cbu_stop "$name is timed by a [get_property $end endpoint_clock] check, not by the bound"
  }
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  set slack [get_property $end slack]
  set required [sta::time_sta_ui [$end data_required_time]]
  set margin [sta::time_sta_ui [$end margin]]
  foreach value [list $arrival $slack $required $margin] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      cbu_stop "$name: no timing ($arrival, $required, $slack)"
    }
  }
  # The bound is the required time before setup.
  set pin_bound [expr {$required + $margin}]
  if {$bound eq ""} {
    set bound $pin_bound
  } elseif {abs($pin_bound - $bound) > 0.001} {
    cbu_stop "$name is held to [format %.3f $pin_bound] ns, other pins to [format %.3f $bound] ns"
  }
  dict set found $name 1
  lappend rows [list $slack $arrival $required $name [dict get $pin_kinds $name]]
}

set missing {}
foreach name [dict keys $pin_kinds] {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  cbu_stop "[llength $missing] of [dict size $pin_kinds] scan enable pins have no path from the fall of scan_en under its bound, for example [lrange $missing 0 4]"
}

set rows [lsort -real -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] < 0} {
    incr over
  }
}
set failed [expr {$over > 0}]

set start_arrival [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]

# report
set lines [list \
  "scan_en fall, mode capture with scan_en free, corner slow (ss_100C_1v60)" \
  "design     $::env(SCAN_EN_FALL_ODB)" \
  "parasitics $parasitics_note" \
  "clocks     $clocks" \
  "bound      [format %.3f $bound] ns from scan_en, read from $::env(SCAN_EN_FALL_SDC)" \
  "start      the fall at scan_en, [format %.3f $start_arrival] ns with the outside delay" \
  "pins       [dict size $pin_kinds] SCE pins, $flop_count of scan flops and $gate_count of sdlclkp gates, each timed" \
  "" \
  [format "%-5s %12s %13s %10s  %s" kind "arrival (ns)" "required (ns)" "slack (ns)" pin]]
foreach row [lrange $rows 0 9] {
  lassign $row slack arrival required name kind
  lappend lines [format "%-5s %12.3f %13.3f %10.3f  %s" $kind $arrival $required $slack $name]
}
lassign [lindex $rows 0] slack arrival required name kind
lappend lines "" \
  [format "worst      arrival %.3f ns, slack %.3f ns at %s" $arrival $slack $name] \
  "over       $over of [llength $rows] pins"
lappend lines "" "result: [expr {$failed ? "fail" : "pass"}]"
set report [join $lines "\n"]
puts $report
if {[info exists ::env(SCAN_EN_FALL_REPORT)] && $::env(SCAN_EN_FALL_REPORT) ne ""} {
  set stream [open $::env(SCAN_EN_FALL_REPORT) w]
  puts $stream $report
  close $stream
}
exit $failed
