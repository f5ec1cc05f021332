# openroad takes no script arguments, so each run (one mode at one corner) is
# set by environment variables. CLOCK_TREE_PARASITICS names a SPEF extracted
# with the kit's rules for the corner, or is placement or global_routing to
# estimate them.

source [file join [file dirname [info script]] layout_inputs.tcl]
cbu_need_env {CLOCK_TREE_ODB CLOCK_TREE_PARASITICS CLOCK_TREE_CORNER SIGNOFF_MODE FLOW_SDC MACRO_VIEWS PDK_ROOT}

set mode $::env(SIGNOFF_MODE)
set corner $::env(CLOCK_TREE_CORNER)
set parasitics $::env(CLOCK_TREE_PARASITICS)
set insertion_limit 3.5
set skew_limit 0.6

set corner_views {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_views $corner]} {
  cbu_stop "unknown corner $corner"
}
if {$mode ni {func shift capture}} {
  cbu_stop "unknown mode $mode"
}

# libraries and design
# Exactly one corner is loaded, because with several corners in one session
# some clock latencies are taken from the wrong corner.
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_views $corner].lib \
  $::env(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib]
set inputs [concat $libraries [list $::env(CLOCK_TREE_ODB) $::env(FLOW_SDC)]]
if {$parasitics ni {placement global_routing}} {
  lappend inputs $parasitics
}
cbu_need_files $inputs

# the maximum rules at the slow corner, the minimum rules at the fast one
if {$parasitics ni {placement global_routing}} {
  set rules [cbu_spef_rules $parasitics [dict get {slow max fast min} $corner]]
}

define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(CLOCK_TREE_ODB)

# changes of a test case, made in memory only
set edited [expr {[info exists ::env(CLOCK_TREE_EDIT)] && $::env(CLOCK_TREE_EDIT) ne ""}]
if {$edited} {
  source $::env(CLOCK_TREE_EDIT)
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The OCC gate latch reaches each multiplexer output as data, and the timer
# folds that arrival into the pin arrivals of the whole tree, so the latch's
# arc through the functional leg is cut here. Clock arrivals come through
# the leg's clock input alone.
set_disable_timing -from C -to Y [get_cells -quiet {u_seq_occ/u_mux/u_leg0 u_adc_occ/u_mux/u_leg0}]

if {$parasitics in {placement global_routing}} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -$parasitics
  set parasitics_note "estimated from $parasitics"
} else {
  read_spef $parasitics
  set parasitics_note "read from $parasitics ($rules rules)"
}

# A SPEF of another database leaves clock nets without parasitics, which
# would pass on pin loads alone. The nets that a test case adds have none.
if {$parasitics ni {placement global_routing}} {
  if {$edited} {
    append parasitics_note ", clock nets not checked after the test case"
  } else {
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
      dict set clock_nets [$net getName] 1
    }
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set bare {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        cbu_stop "cannot find $name of the annotation report"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [dict exists $clock_nets [get_full_name $net]]} {
        lappend bare [get_full_name $net]
      }
    }
    if {[llength $bare] > 0} {
      cbu_stop "[llength $bare] clock nets lack parasitics, for example [lrange $bare 0 4]"
    }
    append parasitics_note ", every clock net annotated"
  }
}

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    cbu_stop "clock [get_name $clock] is not propagated"
  }
}

# domain roots
set roots [dict create \
  seq {*u_seq_occ*u_mux*u_out} \
  adc {*u_adc_occ*u_mux*u_out} \
  apb {*u_apb_clock_mux*u_out}]
set expected_clocks [dict create \
  func {seq seq_clk adc adc_clk apb apb_clk} \
  shift {seq test_clk adc test_clk apb test_clk} \
  capture {seq seq_clk adc adc_clk apb test_clk}]

# sinks
# The walk goes from the mux output through buffers, inverters and clock gates
# and keeps the inversion count, so that each sink's arrival is measured from
# the source edge that launches its active edge.
proc cbu_cell_kind {cell} {
  global cell_kinds
  set name [get_property $cell ref_name]
  if {[dict exists $cell_kinds $name]} {
    return [dict get $cell_kinds $name]
  }
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {$library_cell eq ""} {
    set kind unknown
  } elseif {[llength $outputs] == 0} {
    set kind load
  } elseif {[get_property $library_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $library_cell is_inverter]} {
    set kind inverter
  } else {
    set kind other
  }
  dict set cell_kinds $name $kind
  return $kind
}
set cell_kinds [dict create]

proc cbu_sinks {root} {
  set sinks {}
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item driver inversions
      # the dummy loads of the tree leave their outputs unconnected
      set net [get_nets -quiet -of_objects $driver]
      if {$net in {"" NULL}} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {[get_property $pin is_register_clock]} {
          lappend sinks [list $pin $inversions]
          continue
        }
        set cell [get_cells -of_objects $pin]
        set kind [cbu_cell_kind $cell]
        if {$kind eq "other" && [get_property $pin is_clock]} {
          set kind gate
        }
        switch $kind {
          load {}
          buffer - gate {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              lappend next [list $output $inversions]
            }
          }
          inverter {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              lappend next [list $output [expr {$inversions + 1}]]
            }
          }
          default {
            cbu_stop "clock tree of [get_full_name $root] reaches [get_full_name $pin], neither a sink nor a tree cell"
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# arrivals
# Each sink takes the late arrival of its active edge, derated as the
# constraints set it, less the time of the source edge that launches it.
set rows {}
set notes {}
set failed 0
set in_domain [dict create]
foreach domain {seq adc apb} {
  set cells [get_cells -quiet [dict get $roots $domain]]
  if {[llength $cells] != 1} {
    cbu_stop "$domain: [llength $cells] cells match [dict get $roots $domain]"
  }
  set root [get_pins -of_objects $cells -filter "direction == output"]
  set expected [dict get $expected_clocks $mode $domain]
  set clock [get_clocks $expected]
  set period [get_property $clock period]
  set edge_times [lmap time [$clock waveform] {expr {$time * $period / [$clock period]}}]

  set sinks [cbu_sinks $root]
  if {[llength $sinks] == 0} {
    cbu_stop "$domain: no sinks behind [get_full_name $root]"
  }
  set earliest ""
  set latest ""
  set memory_pins 0
  foreach sink $sinks {
    lassign $sink pin inversions
    set name [get_full_name $pin]
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      incr memory_pins
    }
    dict set in_domain $name $domain
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clocks ne $expected} {
      cbu_stop "$domain: $name is clocked by {$clocks}, not $expected"
    }
    set active [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$active]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      cbu_stop "$domain: no propagated arrival at $name ($arrival)"
    }
    set launched_on_fall [expr {($active eq "fall") != ($inversions % 2)}]
    set latency [expr {$arrival - [lindex $edge_times $launched_on_fall]}]
    if {$earliest eq "" || $latency < [lindex $earliest 1]} {
      set earliest [list $name $latency]
    }
    if {$latest eq "" || $latency > [lindex $latest 1]} {
      set latest [list $name $latency]
    }
  }
  set minimum [lindex $earliest 1]
  set maximum [lindex $latest 1]
  set skew [expr {$maximum - $minimum}]

  if {$corner eq "slow"} {
    set insertion_result [expr {$maximum <= $insertion_limit ? "pass" : "over"}]
    set skew_result [expr {$skew <= $skew_limit ? "pass" : "over"}]
    if {"over" in [list $insertion_result $skew_result]} {
      set failed 1
    }
  } else {
    set insertion_result -
    set skew_result -
  }
  lappend rows [format "%-7s %-9s %6d %9.3f %9.3f %9.3f  %-9s %-4s" \
    $domain $expected [llength $sinks] $minimum $maximum $skew $insertion_result $skew_result]
  if {$memory_pins > 0} {
    lappend notes "$domain sinks include $memory_pins SRAM clock pins"
    if {$domain ne "seq"} {
      set failed 1
    }
  }
  set root_arrival [expr {[get_property $root arrival_max_rise] - [lindex $edge_times 0]}]
  lappend notes [format "%s root     %.3f ns at %s" $domain $root_arrival [get_full_name $root]]
  lappend notes [format "%s earliest %.3f ns at %s" $domain $minimum [lindex $earliest 0]]
  lappend notes [format "%s latest   %.3f ns at %s" $domain $maximum [lindex $latest 0]]
}

# registers outside the domains
# The control registers of the two OCCs run on the free-running clock ahead
# of the gate and mux, so they belong to no domain. Any other register clock
# outside the three trees is a failure.
set occ_arrivals {}
set outside {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $in_domain $name]} {
    continue
  }
  if {[string match u_seq_occ/* $name] || [string match u_adc_occ/* $name]} {
    lappend occ_arrivals [get_property $pin arrival_max_rise]
  } else {
    lappend outside $name
  }
}
if {[llength $occ_arrivals] > 0} {
  set occ_arrivals [lsort -real $occ_arrivals]
  lappend notes [format "%d OCC control registers ahead of the gate, in no domain, late arrival %.3f to %.3f ns" \
    [llength $occ_arrivals] [lindex $occ_arrivals 0] [lindex $occ_arrivals end]]
}
if {[llength $outside] > 0} {
  set failed 1
  lappend notes "[llength $outside] register clock pins in no domain, for example [lrange $outside 0 4]"
}

# report
set lines [list \
  "clock tree, mode $mode, corner $corner ([dict get $corner_views $corner])" \
  "design     $::env(CLOCK_TREE_ODB)" \
  "parasitics $parasitics_note" \
  "arrival    late arrival of the active edge from the clock port, derated as the constraints set" \
  "limits     insertion $insertion_limit ns, skew $skew_limit ns, judged at the slow corner" \
  "" \
  [format "%-7s %-9s %6s %9s %9s %9s  %-9s %-4s" domain clock sinks "min (ns)" "max (ns)" "skew (ns)" insertion skew]]
set lines [concat $lines $rows [list ""] $notes]
lappend lines "" "result: [expr {$failed ? "fail" : "pass"}]"
set report [join $lines "\n"]
puts $report
if {[info exists ::env(CLOCK_TREE_REPORT)] && $::env(CLOCK_TREE_REPORT) ne ""} {
  set stream [open $::env(CLOCK_TREE_REPORT) w]
  puts $stream $report
  close $stream
}
exit $failed
