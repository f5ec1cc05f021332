# Writes a copy of the placed design with vout_data[0] and vout_data[1] swapped,
# which check_floorplan.tcl must reject:
#   CASE_DESIGN=build/flow/results/sky130hd/cbu/base/3_place.odb CASE_OUTPUT=build/cases/swapped_west_pins.odb \
#     openroad -exit tests/cases/swapped_west_pins.tcl
#   CHECK_DESIGN=build/cases/swapped_west_pins.odb CHECK_CONFIG=flow/config.mk \
#     openroad -exit scripts/check_floorplan.tcl   (exits 1)
read_db $::env(CASE_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first [lindex [[lindex [[$block findBTerm {vout_data[0]}] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm {vout_data[1]}] getBPins] 0] getBoxes] 0]
set first_y [expr {([$first yMin] + [$first yMax]) / 2}]
set second_y [expr {([$second yMin] + [$second yMax]) / 2}]
place_pin -pin_name {vout_data[0]} -layer met3 -location [list 0 [expr {$second_y / double($dbu)}]] -pin_size {2.0 0.3} -force_to_die_boundary
place_pin -pin_name {vout_data[1]} -layer met3 -location [list 0 [expr {$first_y / double($dbu)}]] -pin_size {2.0 0.3} -force_to_die_boundary
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
