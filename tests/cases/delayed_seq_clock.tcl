# Four delay cells ahead of the clock pin of the vout_valid register put one
# seq sink some nanoseconds after the rest of its domain. scripts/clock_tree.tcl
# sources this through CLOCK_TREE_EDIT and must fail on the seq domain with
# this register as its latest sink (make clock-tree-case).
set flop [get_cells -quiet u_sequencer/u_vout/vout_valid*]
if {[llength $flop] != 1} {
  error "expected one vout_valid register, found [llength $flop]"
}
set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[sta::sta_to_db_inst $flop] getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -load_pins $clock_pin -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -location $location \
    -buffer_name clock_case_delay_$stage -net_name clock_case_net_$stage
}
puts "test case: 4 x sky130_fd_sc_hd__dlygate4sd3_1 ahead of [get_full_name $clock_pin]"
