# Port budgets follow the clock tree, so the constraints are read again with
# propagated clocks before setup and hold are repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(CBU_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
