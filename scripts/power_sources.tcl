# Prints the [power] feed points of signoff/cbu.toml from a floorplanned
# database (POWER_ODB). The chip feeds every met5 strap of the block at its
# west and east ends only, the worst case that the plan's drop estimate takes.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
      lappend points [format {["met5", %.2f, %.2f]} $west $y] [format {["met5", %.2f, %.2f]} $east $y]
    }
  }
  puts "sources.$name = \[[join [lsort -unique $points] ", "]\]"
}
