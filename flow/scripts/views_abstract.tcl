foreach name {VIEWS_ODB VIEWS_DIR VIEWS_RUN VIEWS_COMMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set stamp "run $::env(VIEWS_RUN), commit $::env(VIEWS_COMMIT)"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# abstract
# The occupied layers are bloated to the extent of their shapes, which stops
# short of the die's north edge, so the obstructions are written again over the
# whole die. li1 is obstructed as well, because the kit's LEF makes it a
# routing layer.
write_abstract_lef -bloat_occupied_layers $views/cbu.lef.raw
set in [open $views/cbu.lef.raw]
set lines [split [read $in] "\n"]
close $in
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  puts "ERROR: no OBS section in the abstract"
  exit 1
}
set obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set section [list "  OBS"]
foreach layer {li1 met1 met2 met3 met4} {
  lappend section "    LAYER $layer ;" $obstruction
}
set lines [concat [list "# cbu abstract, $stamp" \
  "# written by flow/scripts/views_abstract.tcl from [file tail $::env(VIEWS_ODB)]"] \
  [lrange $lines 0 $start-1] $section [lrange $lines $end end]]
set out [open $views/cbu.lef w]
puts -nonewline $out [join $lines "\n"]
close $out
file delete $views/cbu.lef.raw

# netlists
# Fill and tap cells have no signal pins and are left out of both, as in the
# flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
foreach {file power} {cbu.v {} cbu.pg.v -include_pwr_gnd} {
  write_verilog {*}$power -remove_cells $physical $views/$file.raw
  set in [open $views/$file.raw]
  set out [open $views/$file w]
  puts $out "// cbu final netlist[expr {$power eq "" ? "" : " with supply pins"}], $stamp"
  puts $out "// written by flow/scripts/views_abstract.tcl from [file tail $::env(VIEWS_ODB)]"
  fcopy $in $out
  close $in
  close $out
  file delete $views/$file.raw
}
