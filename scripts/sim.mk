# netlist simulations in Icarus Verilog, four-state
SIM_RESULTS ?= $(FLOW_RESULTS)
SIM_NETLIST ?= $(SIM_RESULTS)/6_final.v
SIM_CHAINS ?= $(SIM_RESULTS)/scan_chains.txt
XCHECK_NETLIST ?= $(SIM_RESULTS)/1_2_yosys.v
SIM_WORK ?= $(CURDIR)/build/simscripts
SIM_TIMEOUT ?= 1800

.PHONY: scan-flush occ-sim xcheck scan-flush-case occ-sim-case xcheck-case sim-cases

scan-flush:
	python3 -B scripts/scan_flush.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	  --build $(SIM_WORK)/scan_flush --timeout $(SIM_TIMEOUT)

occ-sim:
	python3 -B scripts/occ_sim.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	  --build $(SIM_WORK)/occ_sim --timeout $(SIM_TIMEOUT)

# Icarus does not elaborate the RTL yet, so the script falls back to the synthesised netlist
xcheck:
	python3 -B scripts/xcheck.py --netlist $(XCHECK_NETLIST) --build $(SIM_WORK)/xcheck --timeout $(SIM_TIMEOUT)

SIGNOFF_SCRIPTS += scan-flush occ-sim xcheck

# negative cases
# A case passes only on the expected exit code: 1 when the check ran and found the
# fault, 2 when it could not run. Anything else, a pass included, fails the case.
sim_expect = status=0; $(2) >$(SIM_WORK)/cases/$(3).log 2>&1 || status=$$?; \
	tail -n 6 $(SIM_WORK)/cases/$(3).log; \
	if [ $$status -ne $(1) ]; then echo "case $(3): exit $$status, expected $(1)"; exit 1; fi; \
	echo "case $(3): exit $$status as expected"

scan-flush-case:
	mkdir -p $(SIM_WORK)/cases
	python3 -B tests/cases/scan_swapped_chains.py $(SIM_NETLIST) $(SIM_CHAINS) $(SIM_WORK)/cases/scan_swapped_chains.v
	$(call sim_expect,1,python3 -B scripts/scan_flush.py --netlist $(SIM_WORK)/cases/scan_swapped_chains.v \
	  --chains $(SIM_CHAINS) --build $(SIM_WORK)/cases/scan_flush --timeout $(SIM_TIMEOUT),scan_swapped_chains)
	$(call sim_expect,2,python3 -B scripts/scan_flush.py --netlist $(SIM_WORK)/cases/no_such_netlist.v \
	  --chains $(SIM_CHAINS) --build $(SIM_WORK)/cases/scan_flush,scan_flush_no_netlist)

occ-sim-case:
	mkdir -p $(SIM_WORK)/cases
	python3 -B tests/cases/occ_single_pulse.py $(SIM_NETLIST) $(SIM_WORK)/cases/occ_single_pulse.v
	$(call sim_expect,1,python3 -B scripts/occ_sim.py --netlist $(SIM_WORK)/cases/occ_single_pulse.v \
	  --chains $(SIM_CHAINS) --build $(SIM_WORK)/cases/occ_sim --timeout $(SIM_TIMEOUT),occ_single_pulse)
	$(call sim_expect,2,python3 -B scripts/occ_sim.py --netlist $(SIM_NETLIST) \
	  --chains $(SIM_WORK)/cases/no_such_chains.txt --build $(SIM_WORK)/cases/occ_sim,occ_sim_no_chains)

xcheck-case:
	mkdir -p $(SIM_WORK)/cases
	$(call sim_expect,1,python3 -B scripts/xcheck.py --netlist $(XCHECK_NETLIST) --build $(SIM_WORK)/cases/xcheck \
	  --plusargs tests/cases/xcheck_seq_reset_skipped.args --timeout $(SIM_TIMEOUT),xcheck_seq_reset_skipped)
	$(call sim_expect,2,python3 -B scripts/xcheck.py --netlist $(SIM_WORK)/cases/no_such_netlist.v \
	  --build $(SIM_WORK)/cases/xcheck --source netlist,xcheck_no_netlist)

sim-cases: scan-flush-case occ-sim-case xcheck-case
