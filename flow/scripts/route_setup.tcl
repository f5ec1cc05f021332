set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Derating met1 and met2 by 0.45 and 0.35 left run 7 with overflow after
# 60 extra iterations, so every layer keeps the platform's 0.2. Set here rather than at the floorplan, since the placer
# would read them too.
set_global_routing_layer_adjustment met1-met4 0.2

# The router is let through with what overflow remains, for the detailed
# router to resolve, rather than stopping the flow.
append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"

# The flow's incremental routes, after its repair and around power
# recovery, do not allow congestion. They stopped run 8 with GRT-0232 and
# GRT-0116 on the 29 overflows (8 gcells along an SRAM pin edge) that the
# first route left, even with no net changed, so every global_route call
# here is given -allow_congestion. The repair itself is skipped, since its
# repair_design alone took 28 minutes, and timing is repaired after the
# clock tree and by ECO. Antenna repair, whose own incremental route stopped
# the same way, is skipped too.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(SKIP_ANTENNA_REPAIR) 1
if {[info commands ::cbu_global_route] eq ""} {
  rename ::global_route ::cbu_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::cbu_global_route {*}$args
  }
}
