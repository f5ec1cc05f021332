# clock pins under the placed domains
set ::cbu_pin_procs_only 1
source $::env(FLOW_SCRIPTS)/pins.tcl
cbu_place_south [cbu_domain_centroids]

# capture flops and loader registers, held FIRM through global placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_sequencer/u_prefetch/capture_data\\?\[\d+\\?\]} [$inst getName]]
      || ([string match u_sequencer/u_loader/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM")} {
    $inst setPlacementStatus PLACED
  }
}

# port buffers and other cells added since the power grid was built
global_connect
