# Writes the [power] feed points of signoff/cbu.toml from a floorplanned
# database (POWER_ODB) to POWER_TOML. The chip feeds every met5 strap of the block at its
# west and east ends only, the worst case that the plan's drop estimate takes.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(POWER_TOML) w]

foreach name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set west [expr {[$box xMin] / double($dbu) + 0.8}]
      set east [expr {[$box xMax] / double($dbu) - 0.8}]
      lappend points [list $y [format {["met5", %.2f, %.2f]} $west $y]] [list $y [format {["met5", %.2f, %.2f]} $east $y]]
    }
  }

  # six points a line, south to north
  set points [lmap point [lsort -real -index 0 [lsort -unique $points]] {lindex $point 1}]
  puts $stream "sources.$name = \["
  for {set first 0} {$first < [llength $points]} {incr first 6} {
    puts $stream "  [join [lrange $points $first [expr {$first + 5}]] ", "],"
  }
  puts $stream "\]"
}
close $stream
