# Extraction orders the wires of the database in place, and the detailed
# router misreads some of the reordered wires (DRT-1010, a diagonal on 152 nets
# of run 8), so the ECO's parasitics come from a session of their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
