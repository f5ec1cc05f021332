# Each dout1 pin is registered by a capture flop in the read channel beside it.
# The flops are placed here, next to their pins, and held FIRM through global
# placement, since the read channels carry soft blockages that keep the rest
# of the logic out. clock_pins.tcl releases them afterwards, so that the
# legalizer can make room for one that repair resizes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# capture flops and the SRAM pin that each one samples
set captures {}
foreach inst [$block getInsts] {
  if {![regexp {^u_sequencer/u_prefetch/capture_data\\?\[\d+\\?\]} [$inst getName]]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    utl::error FLW 950 "Capture flop [$inst getName] has no data input."
  }
  set pin ""
  foreach iterm [[$data getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    utl::error FLW 951 "Capture flop [$inst getName] is not driven by an SRAM pin."
  }
  set pin_box [$pin getBBox]
  lappend captures [list $inst $pin [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
if {[llength $captures] != 256} {
  utl::error FLW 952 "Expected 256 capture flops, found [llength $captures]."
}

# rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows]]

# occupied intervals of every row, from the cells already placed (taps)
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc cbu_free {intervals x0 x1} {
  foreach interval $intervals {
    lassign $interval a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# nearest rows first, then the nearest free site to the pin
foreach capture [lsort -integer -index 2 $captures] {
  lassign $capture inst pin pin_x
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[$pin_box yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
    set candidates [lmap y $row_ys {expr {$y >= [$macro yMax] + $halo ? $y : [continue]}}]
  } else {
    set candidates [lreverse [lmap y $row_ys {expr {$y + $height <= [$macro yMin] - $halo ? $y : [continue]}}]]
  }
  set placed 0
  foreach y [lrange $candidates 0 5] {
    set row [dict get $rows $y]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set row_end [[$row getBBox] xMax]
    set base [expr {$origin + round(($pin_x - $width / 2 - $origin) / double($site)) * $site}]
    set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    for {set step 0} {$step < 40 && !$placed} {incr step} {
      foreach x [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
        if {$x >= $origin && $x + $width <= $row_end && [cbu_free $intervals $x [expr {$x + $width}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          dict lappend taken $y [list $x [expr {$x + $width}]]
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::error FLW 953 "No site for capture flop [$inst getName] near [[$pin getInst] getName]/[[$pin getMTerm] getName]."
  }
}
utl::info FLW 954 "Placed [llength $captures] capture flops beside their dout1 pins."

source $::env(FLOW_SCRIPTS)/loader_region.tcl
