# The resizer times the whole design again after every buffer that it puts on
# a net of some thousand loads, which took placement past an hour on scan_en
# and the domain resets. Those nets get a buffer tree here first, built from
# the loads' positions. Each leaf buffer drives at most FANOUT_TREE_LIMIT loads
# that lie together, and repair_design then sizes the tree with the rest.

proc cbu_split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }

  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 1 : 2}]

  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cbu_split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cbu_split_loads [lrange $sorted $half end] $limit]]
}

proc cbu_net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
    }
    lappend loads [list $pin $x $y]
  }
  return $loads
}

set tree_limit $::env(FANOUT_TREE_LIMIT)
set tree_threshold $::env(FANOUT_TREE_THRESHOLD)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set clock_nets {}
foreach db_net [sta::find_all_clk_nets] {
  dict set clock_nets [$db_net getName] 1
}

# the widest nets, found once before any buffer goes in
set tree_nets {}
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
    continue
  }
  if {[$db_net getITermCount] + [$db_net getBTermCount] <= $tree_threshold} {
    continue
  }
  if {[dict exists $clock_nets [$db_net getName]]} {
    continue
  }
  lappend tree_nets [sta::find_net [$db_net getName]]
}

set tree_buffers 0
foreach net $tree_nets {
  set name [get_full_name $net]
  set loads [cbu_net_loads $net]
  set width [llength $loads]
  set level 0
  while {[llength $loads] > $tree_limit} {
    foreach group [cbu_split_loads $loads $tree_limit] {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set count [llength $group]
      set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
      insert_buffer -net $net -load_pins [lmap load $group {lindex $load 0}] \
        -buffer_cell sky130_fd_sc_hd__buf_8 -location $location \
        -buffer_name fanout_tree_$tree_buffers -net_name fanout_tree_net_$tree_buffers
      incr tree_buffers
    }
    set loads [cbu_net_loads $net]
    incr level
  }
  puts "fanout tree: $name, $width loads, $level levels"
}
puts "fanout trees: [llength $tree_nets] nets, $tree_buffers buffers"
