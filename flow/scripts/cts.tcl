source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# the distribution from the placed sinks, then its balance with propagated
# clocks; the flow's own tree builder is not run
source $::env(FLOW_SCRIPTS)/clock_tree_build.tcl
global_connect
set ::clock_tree_built 1
read_sdc $::env(CBU_SDC_FILE)
source $::env(FLOW_SCRIPTS)/clock_tree_balance.tcl

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

# port register delays and the repair of setup and hold
source $::env(FLOW_SCRIPTS)/post_cts.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
