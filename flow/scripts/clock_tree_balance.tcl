source $::env(FLOW_SCRIPTS)/clock_tree_delays.tcl

# sinks of each region, read once
set region_sinks [cbu_region_sinks $block]
set region_domain $::cbu_regions

# The OCC gate latch reaches each multiplexer output as data, and the timer
# folds that arrival into the pin arrivals of the whole tree, so the latch's
# arc through the functional leg is cut while clock arrivals are read.
set latch_legs [get_cells -quiet {u_seq_occ/u_mux/u_leg0 u_adc_occ/u_mux/u_leg0}]
set_disable_timing -from C -to Y $latch_legs

# regions in func mode
# Each region whose latest sink leads the domain's latest by more than the
# tolerance gets delay cells at its driver's input. Adding a cell lightens
# the net above it, so the arrivals are read again after each pass.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set latest [dict create]
  set target [dict create]
  dict for {name pins} $region_sinks {
    set arrival [cbu_latest $pins]
    dict set latest $name $arrival
    set domain [dict get $region_domain $name]
    if {![dict exists $target $domain] || $arrival > [dict get $target $domain]} {
      dict set target $domain $arrival
    }
  }
  puts "balance pass $pass, latest sink by domain at ss: $target"
  set added 0
  dict for {name arrival} $latest {
    set lead [expr {[dict get $target [dict get $region_domain $name]] - $arrival}]
    if {$lead > $tolerance} {
      set driver [$block findInst $name]
      lassign [$driver getLocation] x y
      incr added [cbu_add_delay $name/A $lead [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    }
  }
  if {$added == 0} {
    break
  }
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# test_clk legs in shift
# The adc and apb trees are shorter than the seq tree, so their test_clk legs
# are delayed until their mean arrival is within the tolerance of the seq
# tree's mean.
set domain_sinks [dict create]
dict for {name pins} $region_sinks {
  dict lappend domain_sinks [dict get $region_domain $name] {*}$pins
}
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
foreach {domain leg} {adc u_adc_occ/u_mux/u_leg1 apb u_apb_clock_mux/u_leg1} {
  estimate_parasitics -placement
  set lead [expr {[cbu_mean [dict get $domain_sinks seq]] - [cbu_mean [dict get $domain_sinks $domain]]}]
  set leg_inst [$block findInst $leg]
  lassign [$leg_inst getLocation] x y
  set added [cbu_add_delay $leg/A $lead [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  utl::info FLW 986 [format "%s test_clk leg: lead %.3f ns on the seq tree in shift, %d delay cells" $domain $lead $added]
}
estimate_parasitics -placement
foreach domain {seq adc apb} {
  set pins [dict get $domain_sinks $domain]
  puts [format "shift at ss: %s mean %.3f latest %.3f" $domain [cbu_mean $pins] [cbu_latest $pins]]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from C -to Y $latch_legs
utl::info FLW 987 "clock delay cells: $::cbu_delays"
