set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A clock pin of an SRAM that hangs on a long net misses the clock slew limit,
# so each one gets its own leaf buffer just outside the macro's halo, level
# with the pin. The tree builder then treats the buffer as the sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_offset [expr {($::env(MACRO_HALO) + 4.0) * $dbu}]
set leaves 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y

    # step out through the nearest macro edge
    set distances [list \
      [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $edge {
      0 { set x [expr {[$box xMin] - $leaf_offset}] }
      1 { set x [expr {[$box xMax] + $leaf_offset}] }
      2 { set y [expr {[$box yMin] - $leaf_offset}] }
      3 { set y [expr {[$box yMax] + $leaf_offset}] }
    }

    insert_buffer -load_pins [sta::find_pin "[$inst getName]/$pin_name"] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name sram_clock_leaf_$leaves -net_name sram_clock_leaf_net_$leaves
    incr leaves
  }
}
puts "SRAM clock leaves: $leaves"
