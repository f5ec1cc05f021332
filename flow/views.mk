# hand-off views from the final database
# views-only builds them from whatever database is in build/flow, without
# running the flow. Every file names VIEWS_RUN and VIEWS_COMMIT, so a build of
# a numbered run sets both (make views-only VIEWS_RUN=17 VIEWS_COMMIT=73ade2f).
VIEWS = $(CURDIR)/build/views
VIEWS_LOGS = $(FLOW_LOGS)/views
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS = $(FLOW_RESULTS)/6_final.gds
VIEWS_RUN ?= local
VIEWS_COMMIT ?= $(shell git describe --always --dirty)
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES = func shift capture
VIEWS_THREADS ?= 2
VIEWS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_VIEWS)/$(SRAM).lef

VIEWS_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) VIEWS_RUN=$(VIEWS_RUN) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	VIEWS_SDC=$(abspath $(FLOW_SDC)) VIEWS_SCAN_EN_SDC=$(abspath $(FLOW_SCAN_EN_SDC)) VIEWS_ROOT=$(CURDIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	VIEWS_MODES="$(VIEWS_MODES)" VIEWS_LEFS="$(VIEWS_LEFS)"
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PYTHON = $(or $(PYTHON_EXE),python3)

# runs one tool with its log, and shows the end of the log when it fails
views_run = $(1) >$(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(2).log; echo "views: $(2) failed"; exit 1; }

.PHONY: views-only views-check

views: $(FLOW_KEYS)/final.done

# The directory is emptied first, so that a view that is no longer written
# cannot pass the check from an earlier build.
views views-only: $(MACRO_VIEWS)/$(SRAM).lef
	test -f $(VIEWS_ODB) && test -f $(VIEWS_GDS)
	rm -rf $(VIEWS) $(VIEWS_LOGS)
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS)/cbu.gds
	$(call views_run,$(VIEWS_ENV) $(VIEWS_OPENROAD) $(CURDIR)/flow/scripts/views_abstract.tcl,abstract)
	$(call views_run,PIN_TABLE_ODB=$(VIEWS_ODB) PIN_TABLE_OUT=$(VIEWS)/pins.txt $(VIEWS_ENV) \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/pin_table.tcl,pin_table)
	$(call views_run,$(VIEWS_ENV) $(VIEWS_OPENROAD) $(CURDIR)/flow/scripts/views_extract.tcl,extract)
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  for step in constraints insertion model; do \
	    $(call views_run,VIEWS_STEP=$$step VIEWS_CORNER=$$corner VIEWS_MODE=$$mode $(VIEWS_ENV) \
	      $(VIEWS_OPENROAD) $(CURDIR)/flow/scripts/views_timing.tcl,$${step}_$${mode}_$$corner); \
	  done; done; done
	for corner in $(VIEWS_CORNERS); do \
	  test -s $(VIEWS)/cbu_scan_en_fall_$$corner.sdc || { echo "views: no scan_en fall constraints at $$corner"; exit 1; }; \
	done
	{ echo "# cbu clock insertion from each clock pin, run $(VIEWS_RUN), commit $(VIEWS_COMMIT)"; \
	  echo "# rows written by flow/scripts/views_timing.tcl, one session a mode and corner, and gathered by flow/views.mk"; \
	  echo "# earliest and latest arrival at the register and SRAM clock pins behind the OCCs, without derates,"; \
	  echo "# for a rising and a falling edge at the pin, and the latest rising arrival with the late derate, in ns"; \
	  printf '%-8s %-13s %-9s %6s %5s %8s %8s %8s %8s %8s\n' mode corner clock sinks srams \
	    min_rise min_fall max_rise max_fall derated; \
	  for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	    cat $(VIEWS)/cbu_$${mode}_$$corner.insertion || exit 1; \
	  done; done; } >$(VIEWS)/cbu_clock_insertion.txt
	rm -f $(VIEWS)/*.insertion
	$(MAKE) --no-print-directory views-check

# readback of every view: the abstract, the netlists, each Liberty view and the
# parasitics in OpenSTA, and the GDS against the abstract in KLayout
VIEWS_CHECKS = main power $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),cbu_$(mode)_$(corner)))

views-check:
	mkdir -p $(VIEWS_LOGS)
	@status=0; \
	for check in $(VIEWS_CHECKS); do \
	  case $$check in main|power) kind=$$check ;; *) kind=liberty ;; esac; \
	  VIEWS_CHECK=$$kind VIEWS_LIBERTY=$$check $(VIEWS_ENV) $(VIEWS_OPENROAD) $(CURDIR)/scripts/check_views.tcl \
	    >$(VIEWS_LOGS)/check_$$check.log 2>&1 || status=1; \
	  grep -E '^(ok:|MISS:|ERROR|Error|check_views)' $(VIEWS_LOGS)/check_$$check.log; \
	  grep -q '^check_views: .* read back$$' $(VIEWS_LOGS)/check_$$check.log || { \
	    grep -q '^check_views:' $(VIEWS_LOGS)/check_$$check.log || tail -n 20 $(VIEWS_LOGS)/check_$$check.log; \
	    echo "views: $$check did not read back"; status=1; }; \
	done; \
	VIEWS_DIR=$(VIEWS) $(VIEWS_PYTHON) $(CURDIR)/scripts/check_views.py || status=1; \
	if [ $$status -ne 0 ]; then echo "views: readback FAIL"; exit 1; fi; \
	echo "views: readback pass"
