# clock insertion delay and skew
# The final stage of ORFS writes one SPEF, extracted at nominal RC, so it is
# read at both corners. Another database may be named on the command line
# (with CLOCK_TREE_PARASITICS=placement before routing) and is measured as it
# stands, without running the flow.
CLOCK_TREE_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_TREE_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_TREE_DESIGN = $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(CLOCK_TREE_ODB)),final)
CLOCK_TREE_REPORTS ?= $(FLOW_REPORTS)/clock_tree
CLOCK_TREE_RUNS = func-slow func-fast shift-slow shift-fast capture-slow capture-fast
CLOCK_TREE_TARGETS = $(CLOCK_TREE_RUNS:%=clock-tree-%)
CLOCK_TREE_CASE = tests/cases/delayed_seq_clock.tcl

CLOCK_TREE = CLOCK_TREE_ODB=$(abspath $(CLOCK_TREE_ODB)) \
	CLOCK_TREE_PARASITICS=$(if $(filter placement global_routing,$(CLOCK_TREE_PARASITICS)),$(CLOCK_TREE_PARASITICS),$(abspath $(CLOCK_TREE_PARASITICS))) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_HOME=$(FLOW_HOME) MACRO_VIEWS=$(MACRO_VIEWS) \
	openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/clock_tree.tcl
CLOCK_TREE_INPUTS = $(CLOCK_TREE_DESIGN) $(MACRO_VIEWS)/$(SRAM)_slow.lib $(MACRO_VIEWS)/$(SRAM)_fast.lib

.PHONY: clock-tree clock-tree-case $(CLOCK_TREE_TARGETS)

SIGNOFF_SCRIPTS += clock-tree

# The script exits 1 both on a figure over its limit and when it cannot
# measure. A run counts as measured only when it has written its report.
$(CLOCK_TREE_TARGETS): clock-tree-%: $(CLOCK_TREE_INPUTS)
	@mkdir -p $(CLOCK_TREE_REPORTS)
	@rm -f $(CLOCK_TREE_REPORTS)/$*.rpt
	@SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CLOCK_TREE_CORNER=$(word 2,$(subst -, ,$*)) \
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
	@SIGNOFF_MODE=func CLOCK_TREE_CORNER=slow CLOCK_TREE_EDIT=$(abspath $(CLOCK_TREE_CASE)) \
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
