set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A clock pin of an SRAM that hangs on a long net misses the clock slew limit,
# so each one gets its own leaf buffer just outside the macro's halo, level
# with the pin. The tree builder then treats the buffer as the sink. It skips
# a net that already holds a clock buffer, so the leaf is a plain buf_8.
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

    insert_buffer -load_pins [sta::find_pin "[$inst getName]/$pin_name"] -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name sram_clock_leaf_$leaves -net_name sram_clock_leaf_net_$leaves
    incr leaves
  }
}
puts "SRAM clock leaves: $leaves"

source $::env(FLOW_SCRIPTS)/clock_trunk.tcl

# The tree builder gathers the SRAM leaves into a tree of their own. With
# latency balancing on, it hung that tree high up with 2 mm branches, and a
# clkbuf_16 there drove 0.93 pF for 1.2 ns. The leaves are therefore held out
# of the tree and joined to it afterwards, next to their capture flops
# (flow/scripts/post_cts.tcl).
set ::cbu_sram_leaves {}
foreach inst [$block getInsts] {
  if {[string match *sram_clock_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_8"} {
    [$inst findITerm A] disconnect
    lappend ::cbu_sram_leaves [$inst getName]
  }
}

# The tree builder stops at the clock multiplexers of the OCCs and of the apb
# domain and left the 4,437 sinks behind the seq_clk multiplexer on one net.
# Every other net that carries a clock is therefore named to it, the
# multiplexer outputs included. The trunks and the port buffers are built
# already and are left out.
set skipped $::cbu_trunk_nets
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  if {[$net getName] ni $skipped} {
    lappend clock_nets [$net getName]
  }
}
# With the free-running port nets named as well, latency balancing put 339
# delay buffers ahead of the OCC control flops (run 5). Those nets now end at
# the port buffers and are left out, so balancing is on: it hangs each clock
# gate higher in the tree than its registers.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
puts "clock nets for the tree: [llength $clock_nets]"
