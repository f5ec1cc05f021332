# Block supply pins sit only where the met5 straps meet the west and east die
# edges, so IR analysis feeds the grid there and not along every strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [expr {4 * [$block getDbUnitsPerMicron]}]
set met5 [[ord::get_db_tech] findLayer met5]

foreach name {VPWR VGND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      foreach edge [list [$die xMin] [$die xMax]] {
        if {$edge != [$box xMin] && $edge != [$box xMax]} {
          continue
        }
        set x0 [expr {$edge == [$die xMin] ? $edge : $edge - $pin_length}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$box yMin] [expr {$x0 + $pin_length}] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 920 "No met5 strap of $name reaches the die edge."
  }
  puts "$name: $count pins on met5 at the west and east edges"
}
