# MEMORY BIST OVER APB
# Defaults are the final routed netlists. Logs go to build/bist, one for each level and run.
include tools/sim_bist.mk

BIST_BUILD ?= build/bist
BIST_CASE ?= tests/cases/bist_memory_faults.txt
BIST_NETLIST_TOP ?= build/palisade_tmu/final/palisade_tmu.v
BIST_NETLIST_TILE ?= build/tmu_tile/final/tmu_tile.v
BIST_NETLIST_NORM ?= build/tmu_norm/final/tmu_norm.v

bist_run = BIST_BUILD=$(BIST_BUILD) BIST_CASE=$(BIST_CASE) tests/bist/run.sh

bist-rtl:
	@BIST_SIMULATE="$(BIST_SIM)" $(bist_run) rtl clean
	@BIST_SIMULATE="$(BIST_SIM)" $(bist_run) rtl faults

bist-netlist:
	@BIST_SIMULATE="$(BIST_SIM_GATES)" $(bist_run) netlist clean $(BIST_NETLIST_TOP) $(BIST_NETLIST_TILE) $(BIST_NETLIST_NORM)
	@BIST_SIMULATE="$(BIST_SIM_GATES)" $(bist_run) netlist faults $(BIST_NETLIST_TOP) $(BIST_NETLIST_TILE) $(BIST_NETLIST_NORM)

bist:
	@$(MAKE) --no-print-directory bist-rtl
	@$(MAKE) --no-print-directory bist-netlist

# The RTL fault run alone: passes only if the clean check fails on it.
bist-bad:
	@BIST_SIMULATE="$(BIST_SIM)" $(bist_run) rtl faults

.PHONY: bist bist-rtl bist-netlist bist-bad
