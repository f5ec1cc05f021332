set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set read_channel $::env(READ_CHANNEL)
set grid $::env(MACRO_TOP_GRID)
set grid_offset $::env(MACRO_TOP_OFFSET)

# find the vector memory by master, bank and field
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {![regexp {bank\D*(\d+)\D.*field\D*(\d+)} [$inst getName] -> bank field]} {
    utl::error FLW 910 "No bank and field index in [$inst getName]."
  }
  dict set srams $bank $field $inst
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
}
if {[dict size $srams] != 2 || [llength [dict keys [dict get $srams 0]]] != 4 || [llength [dict keys [dict get $srams 1]]] != 4} {
  utl::error FLW 911 "Expected two banks of four SRAMs, found $srams."
}

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, which routed cleanly at the
# macro pins; the grid is counted from the die origin
proc cbu_top_edge {y mode} {
  upvar grid grid grid_offset grid_offset
  set steps [expr {($y - $grid_offset) / $grid}]
  set steps [expr {$mode eq "down" ? floor($steps) : round($steps)}]
  return [expr {$steps * $grid + $grid_offset}]
}

proc cbu_site_x {x} {
  upvar core_x0 core_x0
  return [expr {$core_x0 + floor(($x - $core_x0) / 0.46) * 0.46}]
}

# two columns against the east channel, odd fields in the east column
set east_x [cbu_site_x [expr {$core_x1 - $channel - $width}]]
set west_x [cbu_site_x [expr {$east_x - $::env(MACRO_COLUMN_GAP) - $width}]]

# four rows from the north: each bank is an MX row above an R0 row, so the
# port 1 edges face each other across the read channel
set top(0) [cbu_top_edge [expr {$core_y1 - $channel}] down]
set top(1) [cbu_top_edge [expr {$top(0) - $height - $read_channel}] nearest]
set top(2) [cbu_top_edge [expr {$top(1) - $height - $channel}] down]
set top(3) [cbu_top_edge [expr {$top(2) - $height - $read_channel}] nearest]

foreach bank {0 1} {
  foreach field {0 1 2 3} {
    set inst [dict get $srams $bank $field]
    set row [expr {2 * $bank + $field / 2}]
    set x [expr {$field % 2 ? $east_x : $west_x}]
    set y [expr {$top($row) - $height}]
    set orient [expr {$row % 2 ? "R0" : "MX"}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-60s %s %8.3f %8.3f" [$inst getName] $orient $x $y]
  }
}

# soft blockages over every channel, the read channels too, so that only the
# capture flops, placed before global placement, and repair buffers land there
set array_x0 [expr {$west_x - $channel}]
set array_y0 [expr {$top(3) - $height - $channel}]
set bottom(0) [expr {$top(0) - $height}]
set bottom(1) [expr {$top(1) - $height}]
set bottom(2) [expr {$top(2) - $height}]
set bottom(3) [expr {$top(3) - $height}]
set channels [list \
  [list $array_x0 $top(0) $core_x1 $core_y1] \
  [list $array_x0 $top(1) $core_x1 $bottom(0)] \
  [list $array_x0 $top(2) $core_x1 $bottom(1)] \
  [list $array_x0 $top(3) $core_x1 $bottom(2)] \
  [list $array_x0 $array_y0 $core_x1 $bottom(3)] \
  [list [expr {$east_x + $width}] $array_y0 $core_x1 $core_y1]]
foreach row {0 1 2 3} {
  lappend channels [list $array_x0 $bottom($row) $west_x $top($row)]
  lappend channels [list [expr {$west_x + $width}] $bottom($row) $east_x $top($row)]
}
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
