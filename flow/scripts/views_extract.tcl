foreach name {VIEWS_ODB VIEWS_DIR VIEWS_RUN VIEWS_COMMIT PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(VIEWS_ODB)

# The technology LEF gives the cuts no resistance. These are the kit's
# contact resistances in ohms a cut, as in the ECO stage's extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one rule set for each sign-off corner
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  set rules $rules_dir/rules.openrcx.sky130A.$rc.calibre
  set spef $::env(VIEWS_DIR)/cbu_$corner.spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef.raw

  # The stamp goes below the *SPEF line, which a reader expects first.
  set in [open $spef.raw]
  set out [open $spef.new w]
  gets $in line
  puts $out $line
  puts $out "// cbu parasitics at $corner, [file tail $rules], run $::env(VIEWS_RUN), commit $::env(VIEWS_COMMIT)"
  puts $out "// written by flow/scripts/views_extract.tcl from [file tail $::env(VIEWS_ODB)]"
  fcopy $in $out
  close $in
  close $out
  file delete $spef.raw
  file rename -force $spef.new $spef
}
