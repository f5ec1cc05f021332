# clock pins under the placed domains
set ::cbu_pin_procs_only 1
source $::env(FLOW_SCRIPTS)/pins.tcl
cbu_place_south [cbu_domain_centroids]

# port buffers and other cells added since the power grid was built
global_connect
