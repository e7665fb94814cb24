# TOP BENCH
# The runs that sign-off makes (designs/palisade_tmu.json) on the RTL as it stands,
# in the project's simulator; bench-verilator makes them through the bench runner on
# a copy of rtl/.
-include tools/sim_bench.mk

BENCH_BUILD := build/mutant-tests/sim
BENCH_RUN_LIST := $(BENCH_BUILD)/runs.txt

$(BENCH_RUN_LIST): designs/palisade_tmu.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

bench-sim: $(BENCH_RUN_LIST)
	@count=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -c 'a-z0-9\n' '_'); \
	  $(BENCH_SIM) tb/files.f $$run > $(BENCH_BUILD)/sim_$$name.log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/sim_$$name.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_BUILD)/sim_$$name.log; then \
	    tail -5 $(BENCH_BUILD)/sim_$$name.log; echo "simulator: FAIL  $$run"; exit 1; \
	  fi; \
	  echo "simulator: pass  $$run"; count=$$((count + 1)); \
	done < $<; \
	[ $$count -gt 0 ] || { echo "no runs read from $<"; exit 1; }

bench-verilator:
	tests/mutants/run.sh --clean

# SURVIVORS WRITTEN BY HAND
# Each case in tests/cases is one survivor of sign-off's mutant check, written into a
# copy of the RTL. The caught ones must fail a run. The open ones change nothing that
# the top's ports show; they are run to keep that list true, and fail the target if a
# run catches one.
MUTANTS_CAUGHT := top_norm_lane0_y_sum_bit10 norm_lane1_y_tree_carry_bit12 tile_drain_lzc_empty
MUTANTS_OPEN := top_tile2_ld_out_valid_reset norm_out_last_idle norm_ready7_inverted norm_stats_vn_zero_enable \
  norm_token1_reset tile_bc_out_rd_en_reset tile_operand_valid_reset tile_pe03_product_valid_reset

mutants-caught:
	@for name in $(MUTANTS_CAUGHT); do tests/mutants/run.sh tests/cases/mutant_$$name.patch || exit 1; done

mutants-open:
	@for name in $(MUTANTS_OPEN); do \
	  tests/mutants/run.sh tests/cases/mutant_$$name.patch; status=$$?; \
	  [ $$status -ne 0 ] || { echo "$$name is caught now: move it from MUTANTS_OPEN to MUTANTS_CAUGHT"; exit 1; }; \
	  [ $$status -eq 1 ] || exit 1; \
	done

.PHONY: bench-sim bench-verilator mutants-caught mutants-open
