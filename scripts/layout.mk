# parasitics of the final layout
# The final stage of ORFS writes one SPEF, extracted at nominal RC. The layout
# checks read the slow corner with the kit's maximum rules and the fast corner
# with its minimum rules, extracted here by the views' own script. Another
# database may be named on the command line (LAYOUT_ODB, with
# LAYOUT_PARASITICS=placement before routing, or LAYOUT_SLOW_SPEF and
# LAYOUT_FAST_SPEF) and is measured as it stands, without running the flow.
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_PARASITICS ?=
ifneq ($(filter-out placement global_routing,$(LAYOUT_PARASITICS)),)
$(error LAYOUT_PARASITICS is placement, global_routing or empty, not $(LAYOUT_PARASITICS))
endif
LAYOUT_SPEF ?= $(FLOW_WORK)/layout_spef
LAYOUT_SPEF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LAYOUT_SLOW_SPEF ?= $(LAYOUT_SPEF)/cbu_ss_100C_1v60.spef
LAYOUT_FAST_SPEF ?= $(LAYOUT_SPEF)/cbu_ff_n40C_1v95.spef
LAYOUT_ODB_INPUT = $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(LAYOUT_ODB)),$(FLOW_KEYS)/final.done,$(LAYOUT_ODB))
LAYOUT_INPUTS = $(if $(LAYOUT_PARASITICS),$(LAYOUT_ODB_INPUT),$(LAYOUT_SLOW_SPEF) $(LAYOUT_FAST_SPEF))

# parasitics for a corner, slow or fast
layout_parasitics = $(or $(filter placement global_routing,$(LAYOUT_PARASITICS)),$(abspath $(if $(filter slow,$(1)),$(LAYOUT_SLOW_SPEF),$(LAYOUT_FAST_SPEF))))

# The key holds the database's checksum, so that another database, or a new
# one at the same path, is extracted again.
$(LAYOUT_SPEF)/odb.key: $(LAYOUT_ODB_INPUT) flow-keys-force
	@mkdir -p $(@D)
	@sha256sum $(abspath $(LAYOUT_ODB)) >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LAYOUT_SPEF_CORNERS:%=$(LAYOUT_SPEF)/cbu_%.spef) &: $(LAYOUT_SPEF)/odb.key flow/scripts/views_extract.tcl
	VIEWS_ODB=$(abspath $(LAYOUT_ODB)) VIEWS_DIR=$(LAYOUT_SPEF) VIEWS_RUN=$(VIEWS_RUN) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	  $(VIEWS_OPENROAD) $(CURDIR)/flow/scripts/views_extract.tcl >$(LAYOUT_SPEF)/extract.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_SPEF)/extract.log; echo "layout parasitics: extraction failed"; exit 1; }

# clock insertion delay and skew
CLOCK_TREE_REPORTS ?= $(FLOW_REPORTS)/clock_tree
CLOCK_TREE_RUNS = func-slow func-fast shift-slow shift-fast capture-slow capture-fast
CLOCK_TREE_TARGETS = $(CLOCK_TREE_RUNS:%=clock-tree-%)
CLOCK_TREE_CASE = tests/cases/delayed_seq_clock.tcl

CLOCK_TREE = CLOCK_TREE_ODB=$(abspath $(LAYOUT_ODB)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_HOME=$(FLOW_HOME) MACRO_VIEWS=$(MACRO_VIEWS) \
	openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/clock_tree.tcl
CLOCK_TREE_INPUTS = $(LAYOUT_INPUTS) $(MACRO_VIEWS)/$(SRAM)_slow.lib $(MACRO_VIEWS)/$(SRAM)_fast.lib

.PHONY: clock-tree clock-tree-case $(CLOCK_TREE_TARGETS)

SIGNOFF_SCRIPTS += clock-tree

# The script exits 1 both on a figure over its limit and when it cannot
# measure. A run counts as measured only when it has written its report.
$(CLOCK_TREE_TARGETS): clock-tree-%: $(CLOCK_TREE_INPUTS)
	@mkdir -p $(CLOCK_TREE_REPORTS)
	@rm -f $(CLOCK_TREE_REPORTS)/$*.rpt
	@SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CLOCK_TREE_CORNER=$(word 2,$(subst -, ,$*)) \
	  CLOCK_TREE_PARASITICS=$(call layout_parasitics,$(word 2,$(subst -, ,$*))) \
	  CLOCK_TREE_REPORT=$(CLOCK_TREE_REPORTS)/$*.rpt $(CLOCK_TREE) >$(CLOCK_TREE_REPORTS)/$*.log 2>&1 \
	  || test -s $(CLOCK_TREE_REPORTS)/$*.rpt \
	  || { tail -n 20 $(CLOCK_TREE_REPORTS)/$*.log; echo "clock tree: $* did not run"; exit 1; }

clock-tree: $(CLOCK_TREE_TARGETS)
	@failing=; for run in $(CLOCK_TREE_RUNS); do \
	  cat $(CLOCK_TREE_REPORTS)/$$run.rpt; echo; \
	  grep -qx 'result: pass' $(CLOCK_TREE_REPORTS)/$$run.rpt || failing="$$failing $$run"; \
	done; \
	if [ -n "$$failing" ]; then echo "clock tree: FAIL in$$failing"; exit 1; fi; \
	echo "clock tree: pass"

# The test case must fail on the seq domain, with the delayed register as its latest sink.
clock-tree-case: $(CLOCK_TREE_INPUTS)
	@mkdir -p $(CLOCK_TREE_REPORTS)
	@rm -f $(CLOCK_TREE_REPORTS)/case.rpt
	@SIGNOFF_MODE=func CLOCK_TREE_CORNER=slow CLOCK_TREE_PARASITICS=$(call layout_parasitics,slow) \
	  CLOCK_TREE_EDIT=$(abspath $(CLOCK_TREE_CASE)) \
	  CLOCK_TREE_REPORT=$(CLOCK_TREE_REPORTS)/case.rpt $(CLOCK_TREE) >$(CLOCK_TREE_REPORTS)/case.log 2>&1; \
	  test $$? -ne 0 || { echo "clock tree case: the check passed a delayed seq register"; exit 1; }
	@test -s $(CLOCK_TREE_REPORTS)/case.rpt \
	  || { tail -n 20 $(CLOCK_TREE_REPORTS)/case.log; echo "clock tree case: did not run"; exit 1; }
	@cat $(CLOCK_TREE_REPORTS)/case.rpt
	@grep -q '^seq .* over' $(CLOCK_TREE_REPORTS)/case.rpt \
	  || { echo "clock tree case: the seq domain is within its limits"; exit 1; }
	@grep -q '^seq latest .* at u_sequencer/u_vout/vout_valid' $(CLOCK_TREE_REPORTS)/case.rpt \
	  || { echo "clock tree case: the delayed register is not the latest seq sink"; exit 1; }
	@echo "clock tree case: failed as expected"

# scan_en fall in capture
# The bound is the one that the implementation view reads. The script exits
# 1 both on a pin over it and when it cannot measure, and writes its report
# only once every pin is timed. A database without a clock tree takes
# SCAN_EN_FALL_CLOCKS=ideal.
SCAN_EN_FALL_REPORTS ?= $(FLOW_REPORTS)/scan_en_fall
SCAN_EN_FALL_CLOCKS ?= propagated
SCAN_EN_FALL_CASE = tests/cases/delayed_scan_en.tcl

SCAN_EN_FALL = SCAN_EN_FALL_ODB=$(abspath $(LAYOUT_ODB)) SCAN_EN_FALL_PARASITICS=$(call layout_parasitics,slow) \
	SCAN_EN_FALL_CLOCKS=$(SCAN_EN_FALL_CLOCKS) SCAN_EN_FALL_SDC=$(abspath $(FLOW_SCAN_EN_SDC)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_HOME=$(FLOW_HOME) MACRO_VIEWS=$(MACRO_VIEWS) \
	openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/scan_en_fall.tcl
SCAN_EN_FALL_INPUTS = $(LAYOUT_INPUTS) $(MACRO_VIEWS)/$(SRAM)_slow.lib

.PHONY: scan-en-fall scan-en-fall-case

SIGNOFF_SCRIPTS += scan-en-fall

scan-en-fall: $(SCAN_EN_FALL_INPUTS)
	@mkdir -p $(SCAN_EN_FALL_REPORTS)
	@rm -f $(SCAN_EN_FALL_REPORTS)/slow.rpt
	@SCAN_EN_FALL_REPORT=$(SCAN_EN_FALL_REPORTS)/slow.rpt $(SCAN_EN_FALL) >$(SCAN_EN_FALL_REPORTS)/slow.log 2>&1; \
	  status=$$?; \
	  test -s $(SCAN_EN_FALL_REPORTS)/slow.rpt \
	  || { tail -n 20 $(SCAN_EN_FALL_REPORTS)/slow.log; echo "scan_en fall: did not run"; exit 1; }; \
	  cat $(SCAN_EN_FALL_REPORTS)/slow.rpt; echo; \
	  if [ $$status -ne 0 ] || ! grep -qx 'result: pass' $(SCAN_EN_FALL_REPORTS)/slow.rpt; then \
	    echo "scan_en fall: FAIL"; exit 1; fi; \
	  echo "scan_en fall: pass"

# The test case must fail, with the delayed pin as the worst.
scan-en-fall-case: $(SCAN_EN_FALL_INPUTS)
	@mkdir -p $(SCAN_EN_FALL_REPORTS)
	@rm -f $(SCAN_EN_FALL_REPORTS)/case.rpt
	@SCAN_EN_FALL_EDIT=$(abspath $(SCAN_EN_FALL_CASE)) SCAN_EN_FALL_REPORT=$(SCAN_EN_FALL_REPORTS)/case.rpt \
	  $(SCAN_EN_FALL) >$(SCAN_EN_FALL_REPORTS)/case.log 2>&1; \
	  test $$? -ne 0 || { echo "scan_en fall case: the check passed a delayed scan enable pin"; exit 1; }
	@test -s $(SCAN_EN_FALL_REPORTS)/case.rpt \
	  || { tail -n 20 $(SCAN_EN_FALL_REPORTS)/case.log; echo "scan_en fall case: did not run"; exit 1; }
	@cat $(SCAN_EN_FALL_REPORTS)/case.rpt
	@grep -qx 'result: fail' $(SCAN_EN_FALL_REPORTS)/case.rpt \
	  || { echo "scan_en fall case: the report does not fail"; exit 1; }
	@grep -q '^worst .* at u_sequencer/u_vout/vout_valid.*/SCE$$' $(SCAN_EN_FALL_REPORTS)/case.rpt \
	  || { echo "scan_en fall case: the delayed pin is not the worst"; exit 1; }
	@echo "scan_en fall case: failed as expected"
