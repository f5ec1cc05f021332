set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walks up the tree from a net through the tree builder's buffers.
proc cbu_tree_parent {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# SRAM clock leaves
# Each leaf joins the tree one level above the clock net of its macro's
# capture flops, so that the macro and its capture flops are clocked from
# one branch. On the capture flops' own net the long leaf wires delayed them
# by 0.3 ns.
foreach name $::cbu_sram_leaves {
  set leaf [$block findInst $name]
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro [$iterm getInst]
    }
  }
  set read_data [$macro findITerm {dout1[0]}]
  foreach iterm [[$read_data getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
    }
  }
  [$leaf findITerm A] connect [cbu_tree_parent [[$flop findITerm CLK] getNet] 1]
}
puts "SRAM clock leaves joined: [llength $::cbu_sram_leaves]"

# Port budgets follow the clock tree, so the constraints are read again with
# propagated clocks before setup and hold are repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(CBU_SDC_FILE)
estimate_parasitics -placement

# gate delays
# Latency balancing hangs each clock gate higher in the tree than its
# registers, which then led the domain's other registers by 0.5 to 1.0 ns at
# ss. A clock delay cell goes in front of each gate whose registers lead the
# median of the ungated registers by more than 0.2 ns. The arrivals are read
# in functional mode.
# The tree builder's dummy loads are clock buffers with no output net.
proc cbu_gated_registers {net} {
  set registers {}
  if {$net eq "NULL"} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      lappend registers {*}[cbu_gated_registers [[$inst findITerm X] getNet]]
    } else {
      lappend registers [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $registers
}

proc cbu_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set gate_registers [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set registers [cbu_gated_registers [[$inst findITerm GCLK] getNet]]
    dict set gate_registers [$inst getName] $registers
    foreach register $registers {
      dict set gated [get_full_name $register] 1
    }
  }
}

set arrivals [dict create seq_clk {} adc_clk {}]
foreach pin [all_registers -clock_pins] {
  if {[dict exists $gated [get_full_name $pin]]} {
    continue
  }
  set clock [get_name [get_property $pin clocks]]
  if {[dict exists $arrivals $clock]} {
    dict lappend arrivals $clock [get_property $pin arrival_max_rise]
  }
}
set medians [dict create]
dict for {clock values} $arrivals {
  dict set medians $clock [cbu_median $values]
}
puts "ungated register clock medians at ss: $medians"

set delay_cells {0.38 sky130_fd_sc_hd__clkdlybuf4s15_1 0.6 sky130_fd_sc_hd__clkdlybuf4s25_1 1e9 sky130_fd_sc_hd__clkdlybuf4s50_1}
set delayed 0
dict for {name registers} $gate_registers {
  set inst [$block findInst $name]
  set clock [get_name [get_property [lindex $registers 0] clocks]]
  set gate_arrivals {}
  foreach register $registers {
    lappend gate_arrivals [get_property $register arrival_max_rise]
  }
  set lead [expr {[dict get $medians $clock] - [cbu_median $gate_arrivals]}]
  if {$lead < 0.2} {
    continue
  }
  foreach {limit cell} $delay_cells {
    if {$lead < $limit} {
      break
    }
  }
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [sta::find_pin "[$inst getName]/CLK"] -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_gate_delay_$delayed -net_name clock_gate_delay_net_$delayed
  incr delayed
}
puts "clock gate delay cells: $delayed"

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
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
