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

# The tree builder stops at the clock multiplexers of the OCCs and of the apb
# domain and left the 4,437 sinks behind the seq_clk multiplexer on one net.
# Every net that carries a clock is therefore named to it, the multiplexer
# outputs and the gated nets included, except the trunks. Run 8 also kept
# the free-running port nets from it, which left the OCC's control registers
# on the port with 211 ps of clock slew and failed the bench's capture test
# on the final netlist, so those nets get their tree again.
set skipped $::cbu_trunk_nets
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  if {[$net getName] ni $skipped} {
    lappend clock_nets [$net getName]
  }
}
# Latency balancing across the nets of one clock put 339 delay buffers on
# the free-running seq_clk net ahead of the OCC control flops (87 ns of
# latency there), so it is turned off. The OCC's own flops only time
# against its gate, which sits on the same net.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
puts "clock nets for the tree: [llength $clock_nets]"
