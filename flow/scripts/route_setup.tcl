set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Derating met1 and met2 by 0.45 and 0.35 left run 7 with overflow after
# 60 extra iterations, so every layer keeps the platform's 0.2. Set here rather than at the floorplan, since the placer
# would read them too.
set_global_routing_layer_adjustment met1-met4 0.2

# The router is let through with what overflow remains, for the detailed
# router to resolve, rather than stopping the flow.
append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"

# The flow's incremental routes, after its repair, around power recovery and
# in antenna repair, stop on any overflow (GRT-0232 and GRT-0116 in run 8, on
# the 29 overflows that the first route left along one SRAM pin edge, with no
# net changed), so every global_route and repair_antennas call here is given
# -allow_congestion. The detailed router resolved those overflows in run 8.
if {[info commands ::cbu_global_route] eq ""} {
  rename ::global_route ::cbu_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::cbu_global_route {*}$args
  }
}

# Diodes go in before detailed routing, since each round of antenna repair
# after it re-routed the whole block in run 8. The margin covers the longer
# wires that the detailed router makes.
if {[info commands ::cbu_repair_antennas] eq ""} {
  rename ::repair_antennas ::cbu_repair_antennas
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 30
    }

    # A diode on a do-not-touch net stops the repair (ODB-0373), so the SRAM
    # read nets below are released while it runs.
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
    set result [::cbu_repair_antennas {*}$args]
    foreach net $held {
      $net setDoNotTouch 1
    }
    return $result
  }
}

# SRAM read nets
# The global router detours some dout1 nets around the crowded SRAM pin edge,
# and repair then put buffers between pin and capture flop (7 in run 9), which
# the plan does not allow. The nets are kept as they are.
set capture_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_sequencer/u_prefetch/capture_data\\?\[\d+\\?\]} [$inst getName]]} {
    [[$inst findITerm D] getNet] setDoNotTouch 1
    incr capture_nets
  }
}
if {$capture_nets != 256} {
  utl::error FLW 960 "Expected 256 capture flops, found $capture_nets."
}
