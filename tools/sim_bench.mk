# TOP BENCH
# RTL and the behavioural SRAM models in four states; the list file follows -f. The
# Verilator seed plusargs of a run are ignored here.
BENCH_SIM_OPTIONS := --top tmu_tb --seed 1 --threads 4 --build-threads 4
BENCH_SIM = $(SIMULATE) $(BENCH_SIM_OPTIONS) -f
