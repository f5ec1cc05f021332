source $::env(SCRIPTS_DIR)/load.tcl

# libraries and database, slow corner only
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_SCRIPTS)/clock_tree_delays.tcl

# layer_rc.tcl sets both corners, so the fast corner's lines are dropped.
foreach command {set_layer_rc set_wire_rc} {
  rename $command cbu_$command
  proc $command {args} [format {
    if {[lindex $args [expr {[lsearch -exact $args -corner] + 1}]] eq "slow"} {
      cbu_%s {*}$args
    }
  } $command]
}
source $::env(LAYER_PARASITICS_FILE)

# func at ss on the extraction of the routed input, as the clock-tree check
# reads the tree; the nets changed here get estimates
# est::estimate_parasitic_net does nothing until the estimator has a source,
# so placement estimates are made first and the SPEF read over them. Without
# them run 25's session kept the extracted wire of every net that it changed
# and read a terminal driven directly 0.7 ns earlier than its own arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CBU_SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_slow.spef
set_disable_timing -from C -to Y [get_cells -quiet {u_seq_occ/u_mux/u_leg0 u_adc_occ/u_mux/u_leg0}]

# terminals of the seq tree
set ::cbu_regions [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(region|sram_leaf|leaf)_seq_\d+$} [$inst getName] -> kind]} {
    continue
  }
  if {$kind eq "leaf"} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_region_* [[$driver getInst] getName]]} {
      continue
    }
  }
  dict set ::cbu_regions [$inst getName] seq
}
set region_sinks [cbu_region_sinks $block]

proc cbu_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# Each terminal's own arrival is its latest sink less the delay from the
# input of its first cell to its driver's input.
proc cbu_measure {block region_sinks} {
  set records [dict create]
  dict for {name pins} $region_sinks {
    set chain [cbu_chain $block $name]
    set latest [cbu_latest $pins]
    set delay 0.0
    if {[llength $chain] > 0} {
      set delay [expr {[cbu_arrival $name/A] - [cbu_arrival [[lindex $chain end] getName]/A]}]
    }
    set delays [lmap inst $chain {expr {[cbu_arrival [$inst getName]/X] - [cbu_arrival [$inst getName]/A]}}]
    set types [lmap inst $chain {[$inst getMaster] getName}]
    set load [[[$block findInst $name] getMaster] getName]
    dict set records $name [list [expr {$latest - $delay}] $latest $chain $types $delays $load]
  }
  return $records
}

# Delay of each cell type next to a terminal of each kind and further up,
# the median of the block's own chains, or the tree step's figure where no
# chain has one.
proc cbu_cell_delays {records} {
  global delay_cells
  set samples [dict create]
  set loads {}
  dict for {name record} $records {
    lassign $record own latest chain types delays load
    lappend loads $load
    foreach type $types delay $delays index [lsearch -all $types *] {
      dict lappend samples [list $type [expr {$index == 0 ? $load : "up"}]] $delay
    }
  }
  set table [dict create]
  foreach {type nominal} $delay_cells {
    foreach place [concat [lsort -unique $loads] up] {
      if {[dict exists $samples [list $type $place]]} {
        set values [lsort -real [dict get $samples [list $type $place]]]
        dict set table [list $type $place] [lindex $values [expr {[llength $values] / 2}]]
      } else {
        dict set table [list $type $place] [expr {$place eq "up" ? 0.6 * $nominal : $nominal}]
      }
    }
  }
  return $table
}

# expected delay of a chain in front of a terminal of the given kind
proc cbu_chain_delay {table types load direct} {
  if {[llength $types] == 0} {
    return $direct
  }
  set delay [dict get $table [list [lindex $types 0] $load]]
  foreach type [lrange $types 1 end] {
    set delay [expr {$delay + [dict get $table [list $type up]]}]
  }
  return $delay
}

# chains of at most three cells
proc cbu_choices {} {
  global delay_cells
  set types [dict keys $delay_cells]
  set choices [list {}]
  foreach near $types {
    lappend choices [list $near]
    foreach up1 $types {
      lappend choices [list $near $up1]
      foreach up2 $types {
        lappend choices [list $near $up1 $up2]
      }
    }
  }
  return $choices
}

# The chain of a terminal is made to the given types, reusing its cells in
# order, removing the rest and adding new cells at the terminal.
proc cbu_rebuild {block name chain types} {
  global eco_cells
  set terminal [$block findInst $name]
  set nets {}
  foreach inst [lrange $chain [llength $types] end] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend nets $input
  }
  set chain [lrange $chain 0 [expr {[llength $types] - 1}]]
  foreach inst $chain type $types {
    if {$inst ne "" && [[$inst getMaster] getName] ne $type} {
      $inst swapMaster [[ord::get_db] findMaster $type]
      lappend nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    }
  }
  lassign [$terminal getLocation] x y
  foreach type [lrange $types [llength $chain] end] {
    set top [expr {[llength $chain] > 0 ? [lindex $chain end] : $terminal}]
    set input [[$top findITerm A] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $type] clock_delay_eco_$eco_cells]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_delay_eco_net_$eco_cells]
    $net setSigType CLOCK
    [$top findITerm A] disconnect
    [$top findITerm A] connect $net
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    lappend chain $inst
    lappend nets $input $net
    incr eco_cells
  }
  return $nets
}

# The tree step gave every terminal delay cells to meet the latest terminal
# as it stood before any cell was added. The cells load the tree above them
# far less than the terminal drivers did, so the tree above got faster, and
# on run 25's tree step every seq terminal was then 0.4 ns or more ahead of
# that target without its cells. Here the target is set again from the own
# arrivals: the latest terminal with a clkbuf_16 in front, where no more than
# a few of the latest have to be driven directly. Each terminal outside the
# tolerance then gets the chain of cells whose expected delay brings it
# nearest the target, and the arrivals are read again.
set eco_cells 0
set margin 0.02

# A terminal driven directly puts its driver's input (0.038 pF for a
# clkinv_16) back on its line, which slows the others there, so only a few
# may be.
set direct_count 8
set direct_delay 0.03
set changed_nets [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  set records [cbu_measure $block $region_sinks]
  set table [cbu_cell_delays $records]
  set latest -1e9
  set earliest 1e9
  dict for {name record} $records {
    set latest [expr {max($latest, [lindex $record 1])}]
    set earliest [expr {min($earliest, [lindex $record 1])}]
  }
  if {$pass == 0} {
    set buffered {}
    set owns {}
    dict for {name record} $records {
      lassign $record own arrival chain types delays load
      lappend buffered [expr {$own + [dict get $table [list sky130_fd_sc_hd__clkbuf_16 $load]]}]
      lappend owns $own
    }
    set buffered [lsort -real -decreasing $buffered]
    set owns [lsort -real -decreasing $owns]
    set target [expr {max([lindex $buffered $direct_count], [lindex $owns 0] + $direct_delay)}]
    set choices [cbu_choices]
  }
  puts [format "eco clock pass %d: seq terminals latest %.3f ns, earliest %.3f ns, target %.3f ns" $pass $latest $earliest $target]

  # The expected arrival is the present one moved by the difference of the
  # expected delays of the new and present chains, so that what the table
  # misses for this terminal cancels out.
  set moved 0
  dict for {name record} $records {
    lassign $record own arrival chain types delays load
    if {$arrival <= $target + $margin && $arrival >= $target - $tolerance} {
      continue
    }
    # From the third pass on, terminals only lose delay, since a few swung
    # between early and late from pass to pass in run 25's session.
    if {$pass >= 2 && $arrival < $target} {
      continue
    }
    set present [cbu_chain_delay $table $types $load $direct_delay]
    set best ""
    foreach new_types $choices {
      set expected [expr {$arrival + [cbu_chain_delay $table $new_types $load $direct_delay] - $present}]
      if {$expected > $target + $margin || ($pass >= 2 && $expected > $arrival)} {
        continue
      }
      set miss [expr {abs($expected - ($target - $margin))}]
      if {$best eq "" || $miss < [lindex $best 1] - 1e-6 || (abs($miss - [lindex $best 1]) <= 1e-6 && [llength $new_types] < [llength [lindex $best 0]])} {
        set best [list $new_types $miss]
      }
    }
    # nothing reaches the target: the fastest chain
    if {$best eq ""} {
      foreach new_types $choices {
        set delay [cbu_chain_delay $table $new_types $load $direct_delay]
        if {$best eq "" || $delay < [lindex $best 1]} {
          set best [list $new_types $delay]
        }
      }
    }
    if {[lindex $best 0] eq $types} {
      continue
    }
    foreach net [cbu_rebuild $block $name $chain [lindex $best 0]] {
      dict set changed_nets [$net getName] 1
    }
    incr moved
  }
  puts "eco clock pass $pass: $moved terminals given new chains"
  if {$moved == 0} {
    break
  }
  foreach name [dict keys $changed_nets] {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
}
set records [cbu_measure $block $region_sinks]
set latest -1e9
set earliest 1e9
dict for {name record} $records {
  set latest [expr {max($latest, [lindex $record 1])}]
  set earliest [expr {min($earliest, [lindex $record 1])}]
}
puts [format "eco clock: seq terminals latest %.3f ns, earliest %.3f ns, %d cells added, %d nets changed" \
  $latest $earliest $eco_cells [dict size $changed_nets]]
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
