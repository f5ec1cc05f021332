set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Derating met1 and met2 by 0.45 and 0.35 left run 7 with overflow after
# 60 extra iterations, so every layer keeps the platform's 0.2. Set here rather than at the floorplan, since the placer
# would read them too.
set_global_routing_layer_adjustment met1-met4 0.2

# The router is let through with what overflow remains, for the detailed
# router to resolve, rather than stopping the flow.
append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"

# The flow's repair after global routing ends in an incremental route that
# does not allow congestion. It stopped run 8 with GRT-0232 on the 29
# overflows (8 gcells along an SRAM pin edge) that the first route left, so
# timing is repaired after the clock tree and by ECO only.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
