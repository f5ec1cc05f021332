# The tree step balances on placement estimates. On run 19 the extraction
# differed from them by 0.08 ns (one standard deviation) from sink to sink,
# and from the global router's estimates by 0.04 ns, and its 0.42 ns of
# skew at the tree step became 0.67 ns routed. Here the block is routed once
# and each terminal's delay is set again on the router's parasitics, before
# the flow's own global route.
source $::env(FLOW_SCRIPTS)/clock_tree_delays.tcl

# terminals of the tree, found by name
# The leaves inside a region are not terminals; the leaves that hang on a
# line or a rib are.
set ::cbu_regions [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(region|sram_leaf|leaf)_([a-z]+)_\d+$} [$inst getName] -> kind domain]} {
    continue
  }
  if {$kind eq "leaf"} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_region_* [[$driver getInst] getName]]} {
      continue
    }
  }
  dict set ::cbu_regions [$inst getName] $domain
}
set region_sinks [cbu_region_sinks $block]

proc cbu_pin_delay {from to} {
  set rise [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
  set fall [expr {[get_property $to arrival_max_fall] - [get_property $from arrival_max_fall]}]
  return [expr {($rise + $fall) / 2.0}]
}

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]

# The resizer legalizes each inserted cell once the router's parasitics are
# in use, and the legalizer must have read the rows first.
detailed_placement

set latch_legs [get_cells -quiet {u_seq_occ/u_mux/u_leg0 u_adc_occ/u_mux/u_leg0}]
set_disable_timing -from C -to Y $latch_legs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

# A terminal's own arrival is its latest sink less its delay cells, and
# each terminal is brought to the domain's latest own arrival. Where it lags
# by more than the tolerance, cells are added, up to 80 ps past the target,
# since the smallest cell (0.33 ns) would otherwise leave most terminals
# short. Where its cells make it more than 50 ps late, they are exchanged
# for smaller ones if that brings it nearer without leaving it short by more
# than the tolerance. Cells are not taken out, because a terminal's driver
# loads its line more than a delay cell does, and the line's other
# terminals would move with it.
set smallest [lindex $delay_cells end-1]
set exchange_margin 0.05
set overshoot 0.08
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -global_routing
  set own [dict create]
  set target [dict create]
  dict for {name pins} $region_sinks {
    set chain [cbu_chain $block $name]
    set delay 0.0
    if {[llength $chain] > 0} {
      set delay [cbu_pin_delay [sta::find_pin [[lindex $chain end] getName]/A] [sta::find_pin $name/A]]
    }
    set arrival [expr {[cbu_latest $pins] - $delay}]
    dict set own $name [list $arrival $delay $chain]
    set domain [dict get $::cbu_regions $name]
    if {![dict exists $target $domain] || $arrival > [dict get $target $domain]} {
      dict set target $domain $arrival
    }
  }
  puts "route balance pass $pass, latest own arrival by domain at ss: $target"

  # The edits are made on placement parasitics and inside an incremental
  # route, so that the next pass reads router parasitics for the new nets as
  # well. Run 22 edited on the router's parasitics and stopped in its first
  # pass (EST-0104, inconsistent parasitics state), with and without the
  # incremental route.
  estimate_parasitics -placement
  global_route -start_incremental
  set added 0
  set exchanged 0
  dict for {name record} $own {
    lassign $record arrival delay chain
    set need [expr {[dict get $target [dict get $::cbu_regions $name]] - $arrival}]
    if {$need - $delay > $tolerance} {
      set driver [$block findInst $name]
      lassign [$driver getLocation] x y
      incr added [cbu_add_delay $name/A [expr {$need - $delay + $overshoot}] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    } elseif {$delay - $need > $exchange_margin} {
      set left $need
      set choices {}
      foreach inst $chain {
        set choice $smallest
        foreach {cell cell_delay} $delay_cells {
          if {$cell_delay <= $left} {
            set choice $cell
            break
          }
        }
        set left [expr {$left - [dict get $delay_cells $choice]}]
        lappend choices $choice
      }
      if {$left > $tolerance || $left < -$exchange_margin && $need - $left >= $delay} {
        continue
      }
      foreach inst $chain choice $choices {
        if {[[$inst getMaster] getName] ne $choice} {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$choice] 0]
          incr exchanged
        }
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  puts "route balance pass $pass: $added cells added, $exchanged exchanged"
  if {$added == 0 && $exchanged == 0} {
    break
  }
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from C -to Y $latch_legs
detailed_placement
