# loader registers
# The loader's slot and write registers are set out on a grid at the north
# end of the vout band and held FIRM through global placement, like the
# capture flops. Left to the placer they sat in the north-west corner beside
# the vload pins, 3.9 mm of clock wire from the seq OCC, the latest sinks of
# the domain. A placement region there made global placement diverge
# (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(LOADER_REGION) bottom top width
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_sequencer/u_loader/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 970 "No loader registers."
}

set row_height 2720
set site_width 460
set rows [expr {int(($top - $bottom) * $dbu / $row_height)}]
set columns [expr {int(ceil([llength $registers] / double($rows)))}]
set pitch [expr {int($width * $dbu / $columns / $site_width) * $site_width}]
set row_base [expr {[$core yMin] + int(ceil(($bottom * $dbu - [$core yMin]) / double($row_height))) * $row_height}]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set row [expr {$index % $rows}]
  set column [expr {$index / $rows}]
  set y [expr {$row_base + $row * $row_height}]
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation [expr {[$core xMin] + $column * $pitch}] $y
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 971 [format "loader: %d registers on %d rows by %d columns, y %.0f to %.0f um" \
  [llength $registers] $rows $columns $bottom $top]
