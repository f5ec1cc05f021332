# Delay cells ahead of the scan enable pin of the vout_valid register hold
# back the fall of scan_en at that pin by about 27 ns at ss.
# scripts/scan_en_fall.tcl sources this through SCAN_EN_FALL_EDIT and must
# fail with this pin as the worst (make scan-en-fall-case).
set flop [get_cells -quiet u_sequencer/u_vout/vout_valid*]
if {[llength $flop] != 1} {
  error "expected one vout_valid register, found [llength $flop]"
}
set enable_pin [get_pins -of_objects $flop -filter "lib_pin_name == SCE"]
if {[llength $enable_pin] != 1} {
  error "the vout_valid register has no scan enable pin"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[sta::sta_to_db_inst $flop] getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

for {set stage 0} {$stage < 24} {incr stage} {
  insert_buffer -load_pins $enable_pin -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -location $location \
    -buffer_name scan_en_case_delay_$stage -net_name scan_en_case_net_$stage
}
puts "test case: 24 x sky130_fd_sc_hd__dlygate4sd3_1 ahead of [get_full_name $enable_pin]"
