# project checks that make signoff runs beside the sign-off command
SIGNOFF_SCRIPTS :=

-include scripts/sim.mk
-include scripts/layout.mk

# floorplan, pin order and scan targets held against the final layout
.PHONY: check-final-layout
check-final-layout: final
	CHECK_DESIGN=$(FLOW_RESULTS)/6_final.odb CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FINAL=1 $(OPENROAD_BATCH) scripts/check_floorplan.tcl

SIGNOFF_SCRIPTS += check-final-layout

.PHONY: signoff-scripts
signoff-scripts: $(SIGNOFF_SCRIPTS)
