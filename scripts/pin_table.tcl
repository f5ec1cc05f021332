# openroad takes no script arguments, so the database, the table and the
# build's run and commit come from the environment
foreach name {PIN_TABLE_ODB PIN_TABLE_OUT VIEWS_RUN VIEWS_COMMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(PIN_TABLE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# one row a pin shape, at the centre of the shape
set rows {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "ERROR: port [$bterm getName] has no pin"
    exit 1
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}

# west edge north to south, south edge west to east, supplies last
proc row_key {row} {
  lassign $row name direction edge layer x y
  set supply [expr {$direction eq "inout" && $layer eq "met5"}]
  set rank [dict get {west 0 south 1 east 2 north 3 inside 4} $edge]
  switch $edge {
    west - east { set along [expr {-$y}] }
    default { set along $x }
  }
  return [format "%d %d %012.3f %s" $supply $rank [expr {$along + 10000}] $name]
}
set keyed [lmap row $rows {list [row_key $row] $row}]
set sorted [lmap item [lsort -index 0 $keyed] {lindex $item 1}]

set out [open $::env(PIN_TABLE_OUT) w]
puts $out "# cbu ports as built, run $::env(VIEWS_RUN), commit $::env(VIEWS_COMMIT)"
puts $out "# written by scripts/pin_table.tcl from [file tail $::env(PIN_TABLE_ODB)]"
puts $out "# position is the centre of the pin shape in um, from the die's south-west corner"
puts $out [format "%-16s %-9s %-6s %-5s %10s %10s" name direction edge layer x y]
foreach row $sorted {
  lassign $row name direction edge layer x y
  puts $out [format "%-16s %-9s %-6s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
}
close $out
puts "pin table: [llength $rows] pin shapes of [llength [$block getBTerms]] ports in $::env(PIN_TABLE_OUT)"
