set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Derating met1 and met2, where the cell pins sit, keeps the detailed router
# out of crowded lower layers. Set here rather than at the floorplan, since
# the placer would read them too and inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
