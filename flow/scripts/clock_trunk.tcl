# The tree builder moves the driver of a clock net that it is given to the
# centre of that net's sinks. Left to it, the OCC's multiplexer went 1.6 mm
# from its gate, which then drove the whole distance (1.3 ns, 1.5 ns of slew).
# Each OCC output therefore gets a trunk of buf_16 cells, the first beside
# the multiplexer and the last one spacing short of the centre of the
# domain's sinks, and the trunk's own nets are kept from the tree builder. The builder skips a net
# that a clock buffer drives, so the trunk is made of plain buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_spacing [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}]
set ::cbu_trunk_nets {}
set ::cbu_tree_roots {}

proc cbu_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {domain mux_name} {seq u_seq_occ/u_mux/u_cell adc u_adc_occ/u_mux/u_cell} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 960 "No OCC multiplexer $mux_name."
  }
  set net [[$mux findITerm X] getNet]

  # centre of the sinks
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [cbu_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  set end_x [expr {$sum_x / $sinks}]
  set end_y [expr {$sum_y / $sinks}]
  lassign [cbu_center $mux] start_x start_y

  # North from the multiplexer, then across, one buffer a spacing. The tree's
  # root buffer goes at the centre, so the trunk ends one spacing short of it
  # with a wire (run 10 had a buffer there that drove 8 fF for 0.32 ns).
  set rise [expr {abs($end_y - $start_y)}]
  set run [expr {abs($end_x - $start_x)}]
  set length [expr {$rise + $run}]
  set segments [expr {max(1, int(ceil($length / double($trunk_spacing))))}]
  set points {}
  for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$length * $index / double($segments)}]
    if {$along <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise)}]
      set y $end_y
    }
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # each buffer goes in after the net's present driver, so the chain grows
  # from the multiplexer and the domain's net stays on the sinks
  set index 0
  foreach point $points {
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_16 -location $point \
      -buffer_name clock_trunk_${domain}_$index -net_name clock_trunk_${domain}_net_$index
    set buffer [[$net getFirstOutput] getInst]
    $buffer setPlacementStatus PLACED
    lappend ::cbu_trunk_nets [[[$buffer findITerm A] getNet] getName]
    incr index
  }
  lappend ::cbu_tree_roots [$net getName]
  utl::info FLW 961 [format "%s trunk: %d buffers over %.0f um to the centre of %d sinks" \
    $domain [llength $points] [expr {$length / double($dbu)}] $sinks]
}

# In shift, test_clk clocks every domain. The apb domain's 96 registers sit
# on a short tree about 3 ns ahead of the seq and adc trees, which broke hold
# on the register-access paths and the apb outputs, and the adc tree is about
# 2 ns ahead of the seq tree, which put the adc port registers 1.8 ns off the
# mean test_clk arrival (run 12). The test_clk leg of the apb clock mux and of
# the adc OCC's multiplexer is therefore delayed. The functional legs are not.
foreach {domain mux_name delays} [list   apb u_apb_clock_mux/u_cell $::env(CLOCK_APB_SHIFT_DELAYS)   adc u_adc_occ/u_mux/u_cell $::env(CLOCK_ADC_SHIFT_DELAYS)] {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 962 "No clock multiplexer $mux_name."
  }
  lassign [cbu_center $mux] mux_x mux_y
  for {set index 0} {$index < $delays} {incr index} {
    insert_buffer -load_pins [sta::find_pin $mux_name/A1] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
      -buffer_name ${domain}_shift_delay_$index -net_name ${domain}_shift_delay_net_$index
  }
  utl::info FLW 963 "$domain test_clk leg: $delays delay cells"
}

# port buffers
# A clock port drives only the cells beside it (the OCC's gate and control
# registers, or the OCC multiplexers and the apb shift leg on test_clk), through one clkbuf_16 at
# their centre. The tree builder gave each port net two levels (0.58 ns).
foreach port {seq_clk adc_clk test_clk} {
  set net [$block findNet $port]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    lassign [cbu_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [expr {$sum_x / $sinks / double($dbu)}] [expr {$sum_y / $sinks / double($dbu)}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_net
  set port_net [[$block findBTerm $port] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  lappend ::cbu_trunk_nets [$port_net getName] [[[$buffer findITerm X] getNet] getName]
}
