# BIST OVER APB
# The list file follows -f. Netlists run from X with the kit's cell models and their
# specify blocks off; files without a timescale take 1 ps.
BIST_SEED ?= 1
BIST_SIM_OPTIONS = --top tmu_bist_tb --seed $(BIST_SEED) --timescale 1ps/1ps --threads 4 --build-threads 4
BIST_SIM = $(SIMULATE) $(BIST_SIM_OPTIONS) -f
BIST_SIM_GATES = $(SIMULATE) $(BIST_SIM_OPTIONS) -nospecify -f
