set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cells {0.38 sky130_fd_sc_hd__clkdlybuf4s15_1 0.6 sky130_fd_sc_hd__clkdlybuf4s25_1 1e9 sky130_fd_sc_hd__clkdlybuf4s50_1}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port registers
# Port budgets count from the mean clock arrival of the domain's registers,
# so a port register that the tree clocks early loses its lead from an input
# budget (run 12: the loader registers 1.07 ns ahead, 64 seq port registers
# over 0.5 ns from the mean). Each port register that leads the mean by more
# than 0.3 ns at ss gets a clock delay cell of its own. Registers are found
# from each port through buffers and inverters only.
proc cbu_port_registers {block patterns} {
  set registers {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      set frontier [list [$bterm getNet]]
      while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
              continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst findITerm CLK] ne "NULL" && ![string match *clk* $master]} {
              lappend registers $inst
            } elseif {[regexp {__(buf|inv|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
              set pin [expr {$input ? "X" : "A"}]
              if {[string match *inv* $master]} {
                set pin [expr {$input ? "Y" : "A"}]
              }
              set other [[$inst findITerm $pin] getNet]
              if {$other ne "NULL"} {
                lappend next $other
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
  return [lsort -unique $registers]
}

estimate_parasitics -placement
set port_delays 0

# The OCC gate latch reaches the multiplexer outputs as data, which the timer
# folds into the pin arrivals, so its arc is cut while they are read.
set latch_legs [get_cells -quiet {u_seq_occ/u_mux/u_leg0 u_adc_occ/u_mux/u_leg0}]
set_disable_timing -from C -to Y $latch_legs
foreach {clock patterns} {
  seq_clk {vload_valid vload_addr* vload_data* pcap_data* vload_ready vout_valid vout_data* evt_*}
  adc_clk {adc_valid adc_data*}
} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] ne "BLOCK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set registers [cbu_port_registers $block $patterns]
  foreach inst $registers {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
    if {$lead < 0.3} {
      continue
    }
    foreach {limit cell} $delay_cells {
      if {$lead < $limit} {
        break
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_clock_delay_$port_delays -net_name port_clock_delay_net_$port_delays
    incr port_delays
  }
  puts [format "%s: %d port registers, mean clock arrival %.3f ns at ss" $clock [llength $registers] $mean]
}
puts "port register delay cells: $port_delays"
unset_disable_timing -from C -to Y $latch_legs
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The register clock gate copies load the enable and scan enable nets.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
