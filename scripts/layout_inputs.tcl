# Shared by the layout checks. A check that cannot measure stops with exit
# status 1, as one over its limit does.
proc cbu_stop {message} {
  puts "ERROR: $message"
  exit 1
}

proc cbu_need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cbu_stop "$name is not set"
    }
  }
}

proc cbu_need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      cbu_stop "cannot read $file"
    }
  }
}

# views_extract.tcl names its extraction rules below the first line of each
# SPEF. The final stage's SPEF, at nominal RC, names none and is refused.
proc cbu_spef_rules {parasitics wanted} {
  set stream [open $parasitics]
  set head [read $stream 1000]
  close $stream
  if {![regexp {rules\.openrcx\.sky130A\.(\w+)\.calibre} $head -> rules]} {
    cbu_stop "$parasitics names no extraction rules"
  }
  if {$rules ne $wanted} {
    cbu_stop "$parasitics was extracted with the $rules rules, not the $wanted rules"
  }
  return $rules
}
