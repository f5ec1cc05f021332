# make -f tb/tb.mk [build | run | run-one PLUSARGS="+test=flags"] [CONDITIONS=12]

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
PDK_ROOT ?= /opt/pdk
JOBS ?= 3

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
JSON = python3 -c "import json, sys; d = json.load(open('$(ROOT)/design.json')); $(1)"

RTL := $(shell $(call JSON,print(' '.join(d['files']))))
BENCH := $(shell $(call JSON,print(' '.join(d['bench']['files']))))
PERIOD := $(shell $(call JSON,print(d['clocks'][0]['period_ns'])))

# The bench keeps the design's parameters, so CONDITIONS=12 builds a copy of
# the top with that default in place of rtl/cbu.sv.
CONDITIONS ?=
SOURCES := $(RTL)
ifneq ($(CONDITIONS),)
SOURCES := $(filter-out rtl/cbu.sv,$(RTL)) $(BUILD)/cbu-$(CONDITIONS).sv
endif

SIM := $(BUILD)/obj/Vcbu_tb

.PHONY: build run run-one clean

build: $(SIM)

# the macro model prints every access, so a quiet copy is made for simulation
$(BUILD)/sram_quiet.v: $(SRAM)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(BUILD)/cbu-%.sv: $(ROOT)/rtl/cbu.sv
	mkdir -p $(BUILD)
	sed -E 's/(parameter int NUM_CONDITIONS = )[0-9]+/\1$*/' $< > $@
	grep -q 'parameter int NUM_CONDITIONS = $*,' $@

$(SIM): $(addprefix $(ROOT)/,$(RTL) $(BENCH)) $(BUILD)/sram_quiet.v $(if $(CONDITIONS),$(BUILD)/cbu-$(CONDITIONS).sv)
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) --threads 1 --output-groups 4 --output-split-cfuncs 1000 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps \
	  --top-module cbu_tb -Mdir $(BUILD)/obj \
	  $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v $(BUILD)/sram_quiet.v \
	  $(SOURCES) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

run: $(SIM)
	@cd $(ROOT) && $(call JSON,print('\n'.join(d['bench']['plusargs']))) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(SIM) $$args +period_ns=$(PERIOD) > $(BUILD)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-28s %-12s %6.1f s\n' "$$name" "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/$$name.log | tail -1 | cut -c1-10)" \
	    "$$(echo "$$end - $$start" | bc)"; \
	done

run-one: $(SIM)
	cd $(ROOT) && $(SIM) $(PLUSARGS) +period_ns=$(PERIOD)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/sram_quiet.v $(BUILD)/cbu-*.sv
