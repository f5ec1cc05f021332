# Extraction orders the wires of the database in place, and the detailed
# router misreads some of the reordered wires (DRT-1010, a diagonal on 152 nets
# of run 8), so the ECO's parasitics come from a session of their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 5_route.sdc

# The technology LEF gives the cuts no resistance. These are the kit's
# contact resistances in ohms a cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# slow corner from the maximum rules, fast from the minimum
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_slow.spef
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.min.calibre
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_fast.spef
