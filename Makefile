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

# Every check runs to its verdict before make reports a failure. The sign-off
# command has a line of its own, so that make -n does not run it.
signoff: final
	mkdir -p build/signoff
	signoff run signoff/cbu.toml -j $(SIGNOFF_JOBS) --out build/signoff/full; echo $$? >build/signoff/full.status
	$(MAKE) -k signoff-scripts; echo $$? >build/signoff/scripts.status
	test "$$(cat build/signoff/full.status)" = 0 && test "$$(cat build/signoff/scripts.status)" = 0

clean:
	rm -rf build/flow build/signoff
