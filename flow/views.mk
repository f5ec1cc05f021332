# hand-off views: GDS, abstract LEF, Liberty of each corner, netlist, SPEF, SDC
# A timing view is written with one corner loaded, so that the fast view
# never takes the slow corner's delays.
VIEWS = $(CURDIR)/build/views

.PHONY: views
views: $(FLOW_KEYS)/final.done
	mkdir -p $(VIEWS)
	$(ORFS) CORNERS=slow do-generate_abstract
	cp $(FLOW_RESULTS)/cbu_slow.lib $(FLOW_RESULTS)/cbu.lef $(VIEWS)/
	$(ORFS) CORNERS=fast do-generate_abstract
	cp $(FLOW_RESULTS)/cbu_fast.lib $(VIEWS)/
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(VIEWS)/
