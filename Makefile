SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_JOBS ?= 8

.PHONY: all ci sim bench mutants coverage early check-floorplan model signoff views clean

all: views

include flow/flow.mk
-include model/model.mk
-include scripts/scripts.mk

sim:
	$(MAKE) -f tb/tb.mk run

bench:
	signoff run signoff/cbu.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

mutants:
	signoff run signoff/cbu.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/cbu.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

early: global-place
	signoff run signoff/cbu.toml -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: global-place
	$(CHECK_FLOORPLAN)

ci: bench global-place early check-floorplan

# every check runs to its verdict before make reports a failure
signoff: final
	status=0; \
	signoff run signoff/cbu.toml -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
