# openroad takes no script arguments. VIEWS_CHECK is main, which reads the
# files, the pin table and the parasitics against the plain netlist, liberty,
# which reads the one Liberty view VIEWS_LIBERTY, or power, which links the
# netlist with supply pins. Several models of one cell in a session are taken
# as corners of each other and warn of every arc that differs, so each Liberty
# view is read in a session of its own.
foreach name {VIEWS_CHECK VIEWS_DIR VIEWS_RUN VIEWS_COMMIT VIEWS_CORNERS VIEWS_MODES VIEWS_LEFS PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set stamp "run $::env(VIEWS_RUN), commit $::env(VIEWS_COMMIT)"

set misses 0
proc miss {message} {
  global misses
  incr misses
  puts "MISS: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc finish {} {
  global misses
  if {$misses > 0} {
    puts "check_views: $misses misses"
    exit 1
  }
  puts "check_views: [expr {$::env(VIEWS_CHECK) eq "liberty" ? $::env(VIEWS_LIBERTY) : $::env(VIEWS_CHECK)}] read back"
  exit 0
}

# A read that warns counts as a miss, so each one is captured.
proc quietly {what script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    regexp -line {^\[ERROR [^\]]*\] (.*)$} $text -> message
    miss "$what: $message"
    return 0
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
  if {$warnings > 0} {
    miss "$what: $warnings warnings"
    return 0
  }
  return 1
}

# abstract
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
if {![quietly "cbu.lef" {read_lef $views/cbu.lef}]} {
  finish
}
set master [[ord::get_db] findMaster cbu]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  miss "cbu.lef has no block cbu"
  finish
}
set lef_pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [$mterm getSigType]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
if {$supplies ne {VGND GROUND VPWR POWER} && $supplies ne {VPWR POWER VGND GROUND}} {
  miss "cbu.lef supply pins are {$supplies}, not VPWR and VGND"
}

# netlist against the abstract
set cell_libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
foreach library $cell_libraries {
  read_liberty $library
}
set netlist [expr {$::env(VIEWS_CHECK) eq "power" ? "cbu.pg.v" : "cbu.v"}]
if {![quietly $netlist {read_verilog $views/$netlist; link_design cbu}]} {
  finish
}
set block [ord::get_db_block]
set ports [dict create]
set unread [dict create]
foreach bterm [$block getBTerms] {
  if {[dict exists $supplies [$bterm getName]]} {
    continue
  }
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    dict set unread [$bterm getName] 1
  }
}
set port_misses 0
dict for {port direction} $ports {
  if {![dict exists $lef_pins $port]} {
    miss "$netlist port $port is not in cbu.lef"
    incr port_misses
  } elseif {[dict get $lef_pins $port] ne $direction} {
    miss "$port is $direction in $netlist and [dict get $lef_pins $port] in cbu.lef"
    incr port_misses
  }
}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $ports $pin]} {
    miss "cbu.lef pin $pin is not a port of $netlist"
    incr port_misses
  }
}
if {$port_misses == 0} {
  pass "$netlist: [dict size $ports] ports, as in cbu.lef, [llength [$block getInsts]] instances"
}

# The netlist with supply pins must tie every cell's supply pins to the
# block's own.
if {$::env(VIEWS_CHECK) eq "power"} {
  foreach supply {VPWR VGND} {
    if {[$block findBTerm $supply] eq "NULL"} {
      miss "$netlist has no $supply port"
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VPWR" : "VGND"}]} {
        incr loose
      }
    }
  }
  if {$loose > 0} {
    miss "$loose cell supply pins of $netlist are not on VPWR or VGND"
  } else {
    pass "$netlist: every cell supply pin on VPWR or VGND"
  }
  finish
}

# Liberty view
if {$::env(VIEWS_CHECK) eq "liberty"} {
  set name $::env(VIEWS_LIBERTY)
  if {![regexp {^cbu_([a-z]+)_(.+)$} $name -> mode corner] || $mode ni $modes || $corner ni $corners} {
    miss "no Liberty view $name"
    finish
  }
  if {![quietly $name.lib {read_liberty $views/$name.lib}]} {
    finish
  }

  # clocks of this mode and corner in the insertion table
  if {![file readable $views/cbu_clock_insertion.txt]} {
    miss "cannot read cbu_clock_insertion.txt"
    finish
  }
  set insertion [dict create]
  set stream [open $views/cbu_clock_insertion.txt]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "mode *" $line]} {
      continue
    }
    if {[llength $line] != 10 || ![string is double -strict [lindex $line 9]]} {
      miss "cbu_clock_insertion.txt: cannot read '$line'"
      continue
    }
    dict lappend insertion "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
  close $stream

  set library [sta::find_liberty $name]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell cbu]}]
  if {$cell eq "NULL"} {
    miss "$name.lib has no cell cbu in a library $name"
    finish
  }
  set model_ports [dict create]
  set model_supplies {}
  set uncharged {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      set direction [sta::liberty_port_direction $member]
      if {$direction in {power ground}} {
        lappend model_supplies [$member bus_name]
        continue
      }
      dict set model_ports [$member bus_name] $direction
      if {$direction eq "input" && !([get_property $member capacitance] > 0) && ![dict exists $unread [$member bus_name]]} {
        lappend uncharged [$member bus_name]
      }
    }
  }
  $iterator finish
  set lib_misses 0
  if {[lsort $model_supplies] ne {VGND VPWR}} {
    miss "$name.lib supply pins are {$model_supplies}"
    incr lib_misses
  }
  set differing {}
  foreach port [lsort -unique [concat [dict keys $model_ports] [dict keys $ports]]] {
    set in_model [expr {[dict exists $model_ports $port] ? [dict get $model_ports $port] : "none"}]
    set in_netlist [expr {[dict exists $ports $port] ? [dict get $ports $port] : "none"}]
    if {$in_model ne $in_netlist} {
      lappend differing "$port ($in_model, $in_netlist in the netlist)"
    }
  }
  if {[llength $differing] > 0} {
    miss "$name.lib: [llength $differing] ports differ from the netlist, such as [lrange $differing 0 2]"
    incr lib_misses
  }
  if {[llength $uncharged] > 0} {
    miss "$name.lib: [llength $uncharged] inputs without capacitance, such as [lrange $uncharged 0 2]"
    incr lib_misses
  }

  # arcs, and the clock tree paths of the clocks in the insertion table
  set roles [dict create]
  set tree_paths [dict create]
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    dict incr roles $role
    if {[string match "* clock tree path" $role]} {
      dict lappend tree_paths [[$arcs to] bus_name] $role
    }
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      miss "$name.lib has no $role arcs"
      incr lib_misses
    }
  }
  set expected [expr {[dict exists $insertion "$mode $corner"] ? [dict get $insertion "$mode $corner"] : {}}]
  if {[llength $expected] == 0} {
    miss "cbu_clock_insertion.txt has no rows for $mode at $corner"
    incr lib_misses
  }
  if {[lsort [dict keys $tree_paths]] ne [lsort $expected]} {
    miss "$name.lib has clock tree paths on {[dict keys $tree_paths]}, the table on {$expected}"
    incr lib_misses
  }
  dict for {clock found} $tree_paths {
    if {[lsort $found] ne {{max clock tree path} {min clock tree path}}} {
      miss "$name.lib: $clock has {$found}"
      incr lib_misses
    }
  }
  if {$lib_misses == 0} {
    pass [format "%s.lib: %d ports, %d setup, %d hold and %d output arcs, insertion on %s" $name \
      [dict size $model_ports] [dict get $roles setup] [dict get $roles hold] [dict get $roles {Reg Clk to Q}] \
      [join [lsort $expected] ", "]]
  }
  finish
}

# every file there, each naming its run and commit
set files {cbu.gds cbu.lef cbu.v cbu.pg.v pins.txt cbu_clock_insertion.txt}
foreach corner $corners {
  lappend files cbu_$corner.spef
  foreach mode $modes {
    lappend files cbu_${mode}_$corner.sdc cbu_${mode}_$corner.lib
  }
}
set file_misses 0
foreach file $files {
  set path $views/$file
  if {![file isfile $path] || [file size $path] == 0} {
    miss "$file is missing or empty"
    incr file_misses
    continue
  }
  if {$file eq "cbu.gds"} {
    continue
  }
  set stream [open $path]
  set head [read $stream 600]
  close $stream
  if {[string first $stamp $head] < 0} {
    miss "$file does not name $stamp"
    incr file_misses
  }
}
if {$file_misses > 0} {
  finish
}
pass "[llength $files] views, each naming $stamp"

# pin table against the abstract
set table_rows [dict create]
set stream [open $views/pins.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name *" $line]} {
    continue
  }
  if {[llength $line] != 6} {
    miss "pins.txt: cannot read '$line'"
    continue
  }
  lassign $line name direction edge layer x y
  dict lappend table_rows $name [format "%s %.3f %.3f" $layer $x $y]
}
close $stream
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set lef_shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_shapes [$mterm getName] [format "%s %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
set table_misses 0
foreach name [lsort -unique [concat [dict keys $table_rows] [dict keys $lef_shapes]]] {
  set in_table [expr {[dict exists $table_rows $name] ? [lsort [dict get $table_rows $name]] : {}}]
  set in_lef [expr {[dict exists $lef_shapes $name] ? [lsort [dict get $lef_shapes $name]] : {}}]
  if {$in_table ne $in_lef} {
    miss "$name is at {[lrange $in_table 0 1]} in pins.txt and {[lrange $in_lef 0 1]} in cbu.lef"
    incr table_misses
  }
}
if {$table_misses == 0} {
  pass "pins.txt: [dict size $table_rows] ports at their cbu.lef shapes"
}

# parasitics on the netlist
# Drivers whose nets reach no load carry no parasitics and are not counted.
foreach corner $corners {
  set annotated [quietly cbu_$corner.spef {read_spef $views/cbu_$corner.spef}]
  if {!$annotated} {
    continue
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    miss "cbu_$corner.spef: cannot read the annotation report"
    continue
  }
  set bare 0
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin in {"" NULL}} {
      miss "cbu_$corner.spef: cannot find $pin_name of the annotation report"
      incr bare
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      incr bare
      if {$bare <= 3} {
        puts "      $pin_name drives [get_full_name $net] without parasitics"
      }
    }
  }
  if {$bare > 0} {
    miss "cbu_$corner.spef: $bare loaded nets without parasitics"
  } else {
    pass "cbu_$corner.spef: every loaded net annotated ($unannotated drivers without loads)"
  }
}

finish
