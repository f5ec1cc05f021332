set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# clock delay cells and their delay at ss into a clkinv_16 (the heaviest
# region driver), largest first; a cell never adds more than the lead, and
# the arrivals are read again after each pass
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.18
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.78
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.64
  sky130_fd_sc_hd__clkbuf_2 0.46
  sky130_fd_sc_hd__clkbuf_16 0.33
}
set ::cbu_delays 0

proc cbu_driven_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match clock_*leaf_* $name] || [string match *sdlclkp* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[cbu_driven_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc cbu_latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc cbu_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# delay cells in front of a pin until the lead is within the tolerance
proc cbu_add_delay {pin_name lead location} {
  global delay_cells tolerance
  set added 0
  while {$lead > $tolerance} {
    set choice ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $lead} {
        set choice $cell
        break
      }
    }
    if {$choice eq ""} {
      break
    }
    insert_buffer -load_pins [sta::find_pin $pin_name] -buffer_cell $choice -location $location \
      -buffer_name clock_delay_$::cbu_delays -net_name clock_delay_net_$::cbu_delays
    set lead [expr {$lead - [dict get $delay_cells $choice]}]
    incr ::cbu_delays
    incr added
  }
  return $added
}


proc cbu_region_sinks {block} {
  set sinks [dict create]
  foreach name [dict keys $::cbu_regions] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set sinks $name [cbu_driven_sinks [$iterm getNet]]
      }
    }
  }
  return $sinks
}

# the delay cells in front of a terminal, nearest first
proc cbu_chain {block name} {
  set chain {}
  set inst [$block findInst $name]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $chain
    }
    set inst [$driver getInst]
    lappend chain $inst
  }
}
