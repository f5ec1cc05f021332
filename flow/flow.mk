FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/cbu/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/cbu/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/cbu/base
FLOW_KEYS = $(FLOW_WORK)/keys
MACRO_VIEWS = $(FLOW_WORK)/macros

FLOW_SDC ?= flow/sdc/cbu.sdc
FLOW_SCAN_EN_SDC = flow/sdc/scan_en_fall.sdc
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# FLOW_ARGS passes further variables to every stage
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) MACRO_VIEWS=$(MACRO_VIEWS) NUM_CORES=8 \
	SDC_FILE=$(abspath $(FLOW_SDC)) VERILOG_FILES="$(abspath $(FLOW_RTL))" $(FLOW_ARGS)
OPENROAD_BATCH = openroad -no_init -no_splash -threads 8 -exit

PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_FLOORPLAN = CHECK_DESIGN=$(PLACED_ODB) CHECK_CONFIG=$(FLOW_CONFIG) $(OPENROAD_BATCH) scripts/check_floorplan.tcl

SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB = $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib

SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SDC) $(FLOW_SCAN_EN_SDC) $(FLOW_CONFIG) $(MACRO_VIEWS)/$(SRAM)_slow.lib
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIG) \
	$(addprefix flow/scripts/,pins.tcl scan_replace.tcl macros.tcl taps.tcl pdn.tcl supply_pins.tcl layer_rc.tcl) \
	$(MACRO_VIEWS)/$(SRAM).lef $(MACRO_VIEWS)/$(SRAM)_fast.lib
CTS_INPUTS = $(addprefix flow/scripts/,cts.tcl clock_tree_build.tcl clock_tree_delays.tcl clock_tree_balance.tcl post_cts.tcl)
ROUTE_INPUTS = $(addprefix flow/scripts/,route_setup.tcl route_antennas.tcl)
ECO_INPUTS = $(addprefix flow/scripts/,eco_extract.tcl eco_clock.tcl eco_repair.tcl eco.tcl)
PLACE_INPUTS = $(FLOW_KEYS)/floorplan.key $(FLOW_CONFIG) $(FLOW_SDC) $(FLOW_SCAN_EN_SDC) \
	$(addprefix flow/scripts/,capture_flops.tcl loader_region.tcl scan_stitch.tcl clock_pins.tcl pins.tcl checks.tcl conb_padding.tcl supply_connect.tcl fanout_trees.tcl place_repair.tcl)

.PHONY: synth floorplan global-place place cts route eco final flow-keys-force

synth: $(FLOW_KEYS)/synth.done
floorplan: $(FLOW_KEYS)/floorplan.done
global-place: $(FLOW_KEYS)/global_place.done
place: $(FLOW_KEYS)/place.done
cts: $(FLOW_KEYS)/cts.done
route: $(FLOW_KEYS)/route.done
eco: $(FLOW_KEYS)/eco.done
final: $(FLOW_KEYS)/final.done

# run-time copies of the SRAM views
# The slew limit of 0.04 ns on the address and mask pins stops repair_design at the slow
# corner, so it is dropped here and the SDC carries the macro pins' own limit.
$(MACRO_VIEWS)/$(SRAM)_%.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *( *\([A-Za-z0-9_]*\) *)/library (\1_$*)/' $< >$@

# The macro LEF has no antenna data, so every input pin gets a gate area and the
# router's antenna repair sees the nets into the macros. The output pins get
# the diffusion area of a buf_2 output, the smallest driver that such a pin
# can have. Without it the read nets counted as undriven, and run 12's repair
# put over 30 diodes on some of them, which broke the pins' capacitance limit.
$(MACRO_VIEWS)/$(SRAM).lef: $(SRAM_VIEWS)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
	    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' \
	    -e '/DIRECTION OUTPUT ;/a\      ANTENNADIFFAREA 0.4455 ;' $< >$@

# content keys: a key file is rewritten only when the hash of its inputs changes,
# so a stage reruns on changed content, never on a newer date alone
flow-keys-force:

$(FLOW_KEYS)/synth.key: $(SYNTH_INPUTS) $(MACRO_VIEWS)/$(SRAM)_fast.lib $(MACRO_VIEWS)/$(SRAM).lef flow-keys-force
	@mkdir -p $(@D)
	@{ cat $(SYNTH_INPUTS); echo '$(FLOW_ARGS)'; } | sha256sum >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_KEYS)/synth.done: $(FLOW_KEYS)/synth.key
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOW_KEYS)/floorplan.key: $(FLOW_KEYS)/synth.done flow-keys-force
	@{ cat $(FLOORPLAN_INPUTS); echo '$(FLOW_ARGS)'; } | sha256sum >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_KEYS)/floorplan.done: $(FLOW_KEYS)/floorplan.key
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_KEYS)/place.key: $(FLOW_KEYS)/floorplan.done flow-keys-force
	@{ cat $(PLACE_INPUTS); echo '$(FLOW_ARGS)'; } | sha256sum >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# global placement with scan stitched, the stage that CI reaches
$(FLOW_KEYS)/global_place.done: $(FLOW_KEYS)/place.key
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_SDC=$(abspath $(FLOW_SDC)) CHECK_ODB=3_3_place_gp.odb CHECK_STAGE=global \
	  LIB_SLOW="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM)_slow.lib" \
	  $(OPENROAD_BATCH) $(CURDIR)/flow/scripts/checks.tcl 2>&1 | tee $(FLOW_LOGS)/3_3_checks.log; \
	  test $${PIPESTATUS[0]} -eq 0
	touch $@

$(FLOW_KEYS)/place.done: $(FLOW_KEYS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_SDC=$(abspath $(FLOW_SDC)) CHECK_ODB=3_place.odb CHECK_STAGE=detail \
	  LIB_SLOW="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM)_slow.lib" \
	  $(OPENROAD_BATCH) $(CURDIR)/flow/scripts/checks.tcl 2>&1 | tee $(FLOW_LOGS)/3_checks.log; \
	  test $${PIPESTATUS[0]} -eq 0
	touch $@

$(FLOW_KEYS)/cts.key: $(FLOW_KEYS)/place.done flow-keys-force
	@{ cat $(FLOW_KEYS)/place.key $(CTS_INPUTS); echo '$(FLOW_ARGS)'; } | sha256sum >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the clock tree is built by the project's own stage script, not the flow's
# tree builder (plan, Clock tree)
$(FLOW_KEYS)/cts.done: $(FLOW_KEYS)/cts.key
	$(ORFS) clean_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb
	touch $@

$(FLOW_KEYS)/route.key: $(FLOW_KEYS)/cts.done flow-keys-force
	@{ cat $(FLOW_KEYS)/cts.key $(ROUTE_INPUTS); echo '$(FLOW_ARGS) $(ROUTE_ARGS)'; } | sha256sum >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A release runs alone on the 15-core build machine, so routing and the
# stages after it take 14 threads (run 17's detailed route kept 7 of its 8
# busy). The count is fixed rather than read from the machine, so that a
# release repeats.
ROUTE_THREADS = NUM_CORES=14

# Each round of antenna repair after detailed routing re-routes the whole
# block (run 8: 33,393 violations again in its first pass, after 46 minutes
# for the route itself), and nets that already hold diodes are repaired
# again in every one of its five rounds, so it is left out here.
# The overflow that the first global route leaves lies on SRAM pin edges of
# capacity 0, which only the detailed router resolves. In run 17 it was down
# to 9 gcells after 20 congestion iterations and to 8 after 25, and the last
# ten iterations took 100 s.
ROUTE_ARGS = $(ROUTE_THREADS) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	GLOBAL_ROUTE_ARGS="-congestion_iterations 20 -congestion_report_iter_step 5 -verbose"

$(FLOW_KEYS)/route.done: $(FLOW_KEYS)/route.key
	$(ORFS) clean_route
	$(ORFS) $(ROUTE_ARGS) do-route
	touch $@

# ECO stage
# Each round extracts its input database and repairs it in each of
# sign-off's modes at each corner, one view a session, each from the last
# one's database. A routing session then routes the changed nets and repairs
# antennas. The first round starts from the route stage's database, first
# sets the seq tree's delay cells again on its extraction, and estimates the
# wire of every net that it changes. A second round repairs what the
# extraction of the first round's wiring still shows. In run 24 it gave
# -0.071 ns of setup slack at ss against run 23's -0.189 ns in one round,
# but 572 slew pins against 358, and it took the stage from 90 minutes to
# three hours, so ECO_ROUNDS holds one round. The result is extracted and
# timed again in every view for the stage's report.
ECO_EXTRACT = $(ORFS) $(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl
ECO_REPAIR = $(ORFS) $(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl \
	CBU_SCAN_EN_SDC_FILE=$(abspath $(FLOW_SCAN_EN_SDC))
ECO_CLOCK = $(ORFS) $(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl
ECO = $(ORFS) $(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl
ECO_VIEWS = func:slow capture:slow shift:slow func:fast capture:fast shift:fast
ECO_ROUNDS = 1
# Each diode_2 raises a met4 side-area limit by about 174, and one repair adds
# at most 11 diodes a pin. Run 10's last three SRAM data nets, with long met4
# runs up the macro channel, were short by 11 to 19 diodes after three rounds.
ECO_ARGS = ECO_ANTENNA_ROUNDS=5

$(FLOW_KEYS)/eco.key: $(FLOW_KEYS)/route.done flow-keys-force
	@{ cat $(FLOW_KEYS)/route.key $(ECO_INPUTS) $(FLOW_SCAN_EN_SDC); echo '$(FLOW_ARGS) $(ROUTE_THREADS) $(ECO_ARGS) $(ECO_VIEWS) $(ECO_ROUNDS)'; } | sha256sum >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_KEYS)/eco.done: $(FLOW_KEYS)/eco.key
	rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_9_* $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_*
	original=5_3_fillcell.odb; \
	for round in $(ECO_ROUNDS); do \
	  prefix=5_$$((round + 3))_eco; \
	  output=$${prefix}_routed.odb; \
	  if [ $$round = $(lastword $(ECO_ROUNDS)) ]; then output=5_route.odb; fi; \
	  $(ECO_EXTRACT) RUN_LOG_NAME_STEM=$${prefix}_extract ECO_INPUT_ODB=$$original ECO_SPEF_STEM=$$prefix || exit 1; \
	  input=$$original; first=1; \
	  if [ $$round = $(firstword $(ECO_ROUNDS)) ]; then \
	    $(ECO_CLOCK) RUN_LOG_NAME_STEM=$${prefix}_clock ECO_INPUT_ODB=$$original ECO_SPEF_STEM=$$prefix \
	      ECO_OUTPUT_ODB=$${prefix}_clock.odb || exit 1; \
	    input=$${prefix}_clock.odb; \
	  fi; \
	  for view in $(ECO_VIEWS); do \
	    stem=$${prefix}_$${view/:/_}; \
	    $(ECO_REPAIR) RUN_LOG_NAME_STEM=$$stem ECO_MODE=$${view%:*} ECO_CORNER=$${view#*:} \
	      ECO_INPUT_ODB=$$input ECO_ORIGINAL_ODB=$$original ECO_SPEF_STEM=$$prefix \
	      ECO_REPAIR_DESIGN=$$first ECO_RELEASE_DETOURS=$$first ECO_OUTPUT_ODB=$$stem.odb || exit 1; \
	    input=$$stem.odb; first=0; \
	  done; \
	  $(ECO) RUN_LOG_NAME_STEM=$$prefix ECO_INPUT_ODB=$$input ECO_ORIGINAL_ODB=$$original \
	    $(ECO_ARGS) ECO_OUTPUT_ODB=$$output || exit 1; \
	  test -f $(FLOW_RESULTS)/$$output || exit 1; \
	  original=$$output; \
	done
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_9_eco_extract ECO_INPUT_ODB=5_route.odb ECO_SPEF_STEM=5_9_eco
	pids=; \
	for view in $(ECO_VIEWS); do \
	  $(ECO_REPAIR) RUN_LOG_NAME_STEM=5_9_eco_$${view/:/_} ECO_MODE=$${view%:*} ECO_CORNER=$${view#*:} \
	    ECO_INPUT_ODB=5_route.odb ECO_SPEF_STEM=5_9_eco NUM_CORES=1 >/dev/null & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	touch $@

# fill, final report, netlist, SPEF and the merged GDS
$(FLOW_KEYS)/final.done: $(FLOW_KEYS)/eco.done
	$(ORFS) $(ROUTE_THREADS) do-finish
	$(ORFS) $(ROUTE_THREADS) do-gds
	touch $@

-include flow/views.mk
