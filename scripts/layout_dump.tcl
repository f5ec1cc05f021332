# instance outlines by unit, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(PICTURE_CSV) w]

set die [$block getDieArea]
puts $stream "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    set unit macro
  } elseif {[string match *clkbuf* [$master getName]] || [string match *clock* $name]} {
    set unit clock
  } elseif {[regexp {^u_sequencer/(u_[a-z_]+)/} $name -> sub]} {
    set unit $sub
  } elseif {[regexp {^(u_[a-z_]+)/} $name -> top]} {
    set unit $top
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $stream "$unit,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $stream "pin,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
}
close $stream
