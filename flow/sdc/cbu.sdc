source /opt/signoff/sdc.tcl

# mode
# Sign-off names the mode. Without one, as in the implementation flow,
# test_mode and scan_en stay free so that shift paths are repaired as well.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift capture}} {
  error "unknown SIGNOFF_MODE $mode"
}

# clocks
create_clock -name seq_clk -period 12.0 [get_ports seq_clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
create_clock -name test_clk -period 40.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.36 [get_clocks seq_clk]
set_clock_uncertainty -setup 0.30 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.20 [get_clocks {apb_clk test_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it is derated twice as much as the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# test modes
# Each clock mux is two NAND legs and a joining NAND: leg0 takes the
# functional clock on B and leg1 test_clk on A. In the OCCs leg0 is a nand3b
# whose C input is the gate latch.
set occ_functional_legs [get_cells {*u_seq_occ*u_mux*u_leg0 *u_adc_occ*u_mux*u_leg0}]
set occ_test_legs [get_cells {*u_seq_occ*u_mux*u_leg1 *u_adc_occ*u_mux*u_leg1}]
set apb_functional_leg [get_cells *u_apb_clock_mux*u_leg0]
set apb_test_leg [get_cells *u_apb_clock_mux*u_leg1]

# The timer's own check for registers with several clocks ignores case
# analysis, so each mode also cuts the clock mux legs that it leaves unused.
switch $mode {
  func {
    # functional mode, every clock mux on its functional input
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_disable_timing -from A -to Y $occ_test_legs
    set_disable_timing -from A -to Y $apb_test_leg
  }
  shift {
    # scan shift, test_clk through both clock controllers and the apb clock mux
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_disable_timing -from B -to Y $occ_functional_legs
    set_disable_timing -from B -to Y $apb_functional_leg
  }
  capture {
    # at-speed capture, clock controllers pass their own clocks and apb runs on test_clk
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_disable_timing -from A -to Y $occ_test_legs
    set_disable_timing -from B -to Y $apb_functional_leg
  }
  default {
    # Both inputs of every clock mux are live here. Shift is timed on
    # test_clk and functional paths on their own clocks, never one against
    # the other.
    set_clock_groups -logically_exclusive -group [get_clocks test_clk] \
      -group [get_clocks {seq_clk adc_clk apb_clk}]
  }
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM view limits its address pins to 0.04 ns, which no cell meets at
# the slow corner. Sign-off holds them to this design limit instead, the same
# that the view gives the clock, select and data pins of the SRAM.
set_max_transition 0.5 [current_design]

# The reset and configuration nets reach thousands of flops across the die.
# A fanout limit makes repair build them as trees, where slew repair alone
# strings buffers in a chain of 35 stages (14.8 ns to the far flops).
set_max_fanout 24 [current_design]

# vector load, vector out, pin capture and events
# Without a mode the ports are timed against test_clk as well, so that the
# flow repairs the hold paths that shift mode has at the ports.
switch $mode {
  shift { set seq_port_clocks test_clk }
  "" { set seq_port_clocks {seq_clk test_clk} }
  default { set seq_port_clocks seq_clk }
}

foreach clock $seq_port_clocks {
  set outside [concat [at_mean_arrival $clock] -add_delay]

  set_input_delay {*}$outside -max 5.4 [get_ports {vload_valid vload_addr[*] vload_data[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {vload_valid vload_addr[*] vload_data[*]}]
  set_output_delay {*}$outside -max 5.4 [get_ports vload_ready]
  set_output_delay {*}$outside -min 0.0 [get_ports vload_ready]

  set_output_delay {*}$outside -max 4.8 [get_ports {vout_valid vout_data[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {vout_valid vout_data[*]}]

  set_input_delay {*}$outside -max 6.0 [get_ports {pcap_data[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {pcap_data[*]}]

  set_output_delay {*}$outside -max 6.0 [get_ports {evt_valid evt_taken evt_entry[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {evt_valid evt_taken evt_entry[*]}]
}

# adc samples
switch $mode {
  shift { set adc_port_clocks test_clk }
  "" { set adc_port_clocks {adc_clk test_clk} }
  default { set adc_port_clocks adc_clk }
}

foreach clock $adc_port_clocks {
  set outside [concat [at_mean_arrival $clock] -add_delay]
  set_input_delay {*}$outside -max 4.0 [get_ports {adc_valid adc_data[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {adc_valid adc_data[*]}]
}

# apb
if {$mode in {shift capture}} {
  set apb_domain_clock test_clk
} else {
  set apb_domain_clock apb_clk
}
set apb_port_clocks $apb_domain_clock
if {$mode eq ""} {
  lappend apb_port_clocks test_clk
}

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
foreach clock $apb_port_clocks {
  set outside [concat [at_mean_arrival $clock] -add_delay]
  set_input_delay {*}$outside -max 20.0 $apb_inputs
  set_input_delay {*}$outside -min 0.0 $apb_inputs
  set_output_delay {*}$outside -max 20.0 $apb_outputs
  set_output_delay {*}$outside -min 0.0 $apb_outputs
}

# scan
set outside [at_mean_arrival test_clk]

set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# The fall of scan_en in capture has a bound of its own, which the modes
# cannot time while scan_en is constant. The path counts from the project's
# root, as sign-off reads the constraints.
if {$mode eq ""} {
  source flow/sdc/scan_en_fall.sdc
}

# The clock mux legs are NAND gates, on which the timer infers clock gating
# checks against the select while test_mode and scan_en are free. The select
# changes only while test_clk is low and the functional clock is gated off,
# as the OCC simulation shows, so the checks are cut at the select pins. In
# each mode the select is constant and there is no such check. The check
# between each OCC's gate latch and its clock at leg0 is real and stays.
if {$mode eq ""} {
  set_false_path -to [get_pins {*u_seq_occ*u_mux*u_leg0/A_N *u_adc_occ*u_mux*u_leg0/A_N *u_apb_clock_mux*u_leg0/A_N
    *u_seq_occ*u_mux*u_leg1/B *u_adc_occ*u_mux*u_leg1/B *u_apb_clock_mux*u_leg1/B}]
}

if {$mode in {func capture}} {
  set scan_budget 0.0
} else {
  set scan_budget 10.0
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

if {$mode in {func capture}} {
  # Chains end on registers of every domain, so outside shift the scan pins
  # are timed as asynchronous and only bounded.
  set_max_delay -ignore_clock_latency 10.0 -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency 10.0 -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# resets
set_input_delay -clock seq_clk 0.0 [get_ports seq_rst_n]
set_input_delay -clock adc_clk 0.0 [get_ports adc_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]

# resets assert asynchronously and are released through synchronizers
set resets [get_ports {seq_rst_n adc_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency 10.0 -from $resets
set_false_path -hold -from $resets

if {$mode eq ""} {
  set_input_delay -clock seq_clk 0.0 [get_ports test_mode]

  # test_mode is static, and only bounded while it is free
  set_max_delay -ignore_clock_latency 10.0 -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

# register access crossings
# request and held address and write data, taken once the request is synchronized
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks $apb_domain_clock] -to [get_clocks {seq_clk adc_clk}]
set_false_path -hold -from [get_clocks $apb_domain_clock] -to [get_clocks {seq_clk adc_clk}]

# acknowledge and held read data, taken once the acknowledge is synchronized
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks {seq_clk adc_clk}] -to [get_clocks $apb_domain_clock]
set_false_path -hold -from [get_clocks {seq_clk adc_clk}] -to [get_clocks $apb_domain_clock]

# flag crossing
# gray write pointer into its synchronizer, and entries read once it is seen
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks adc_clk] -to [get_clocks seq_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks seq_clk]

# reader hold flag into its synchronizer on the writer side
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks seq_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks seq_clk] -to [get_clocks adc_clk]

# configuration readback
set readback_address [get_cells {*u_sequencer*read_address*}]
set readback_data [get_cells {*u_cond_tree*config_rdata*}]

# The condition tree's readback mux is a two-cycle path. read_address loads
# at the access strobe and again, unchanged, at the next edge (an assertion
# in cbu_sequencer checks this in every bench run), and the register target
# uses the value that config_rdata captures two edges after the strobe.
set_multicycle_path -setup 2 -from $readback_address -to $readback_data
set_multicycle_path -hold 1 -from $readback_address -to $readback_data
