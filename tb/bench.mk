# TOP BENCH
# The runs that sign-off makes (designs/palisade_tmu.json) on the RTL as it stands,
# in the project's simulator; bench-verilator makes them through the bench runner on
# a copy of rtl/. Both compile the partition checks (TMU_PARTITION_CHECKS), which
# sign-off's own builds of the bench leave out, and fail a run whose log does not
# show them compiled.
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
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_BUILD)/sim_$$name.log || \
	     ! grep -q "partition checks compiled" $(BENCH_BUILD)/sim_$$name.log; then \
	    tail -5 $(BENCH_BUILD)/sim_$$name.log; echo "simulator: FAIL  $$run"; exit 1; \
	  fi; \
	  echo "simulator: pass  $$run"; count=$$((count + 1)); \
	done < $<; \
	[ $$count -gt 0 ] || { echo "no runs read from $<"; exit 1; }

bench-verilator:
	tests/mutants/run.sh --clean

# SURVIVORS WRITTEN BY HAND
# Each case in tests/cases is one survivor of sign-off's mutant check, written into a
# copy of the RTL. The caught ones must fail a run. Four of them are caught only by the
# partition checks, so sign-off's bench still misses them. The open ones change nothing
# that the top's ports or the partition checks show; they are run to keep that list
# true, and fail the target if a run catches one.
MUTANTS_CAUGHT := top_norm_lane0_y_sum_bit10 norm_lane1_y_tree_carry_bit12 tile_drain_lzc_empty \
  top_tile2_ld_out_valid_reset norm_out_last_idle norm_ready7_inverted tile_bc_out_rd_en_reset
MUTANTS_OPEN := norm_stats_vn_zero_enable norm_token1_reset tile_operand_valid_reset tile_pe03_product_valid_reset

mutants-caught:
	@for name in $(MUTANTS_CAUGHT); do tests/mutants/run.sh tests/cases/mutant_$$name.patch || exit 1; done

mutants-open:
	@for name in $(MUTANTS_OPEN); do \
	  tests/mutants/run.sh tests/cases/mutant_$$name.patch; status=$$?; \
	  [ $$status -ne 0 ] || { echo "$$name is caught now: move it from MUTANTS_OPEN to MUTANTS_CAUGHT"; exit 1; }; \
	  [ $$status -eq 1 ] || exit 1; \
	done

# SURVIVORS THAT A UNIT BENCH CATCHES
# name:list:top. The top cannot show these at its ports, nor its partition
# checks, but the named unit bench catches each: norm's bench pauses its gate
# stream before any row, where the top's gate feed pauses only between logit beats.
MUTANTS_UNIT := top_norm_drain_pair_end_idle:tests/norm/files.f:tmu_norm_tb

mutants-unit:
	@for entry in $(MUTANTS_UNIT); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; list=$${rest%%:*}; top=$${rest#*:}; work=build/mutant-tests/unit_$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	  patch -s -p1 -d $$work < tests/cases/mutant_$$name.patch || { echo "$$name: patch does not apply"; exit 1; }; \
	  sed -e "s:^rtl/:$$work/rtl/:" $$list > $$work/files.f; \
	  if BENCH_DIR=$$work/bench scripts/run_bench.sh $$work/files.f $$top > $$work/run.out 2>&1; then \
	    echo "$$name: not caught by $$top"; exit 1; fi; \
	  if grep -q "build failed" $$work/run.out; then cat $$work/run.out; exit 1; fi; \
	  echo "$$name: caught by $$top ($$(grep -m 1 -E 'ERROR|%Error' $$work/bench/run.log | cut -c1-120))"; \
	done

# BAD INPUTS FOR THE PARTITION CHECKS
# Each case must fail a run through the assertion named after it: the four survivors
# that only these checks catch, and a reset fault for each check that no survivor
# reaches.
PARTITION_CHECK_CASES := mutant_top_tile2_ld_out_valid_reset:a_ld_out_valid_reset \
  mutant_tile_bc_out_rd_en_reset:a_bc_out_rd_en_reset mutant_norm_out_last_idle:a_out_fields_hold \
  mutant_norm_ready7_inverted:a_gate_after_stats partition_tile_bc_out_valid_reset:a_bc_out_valid_reset \
  partition_tile_res_valid_reset:a_res_valid_reset partition_norm_raw_free_reset:a_raw_free_reset \
  partition_norm_gate_req_reset:a_gate_req_reset partition_norm_out_valid_reset:a_out_valid_reset

partition-checks-bad:
	@mkdir -p build/mutant-tests
	@for entry in $(PARTITION_CHECK_CASES); do \
	  name=$${entry%%:*}; check=$${entry##*:}; log=build/mutant-tests/$$name.out; \
	  tests/mutants/run.sh tests/cases/$$name.patch > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "\.$$check:" $$log; then \
	    tail -5 $$log; echo "$$name: $$check did not fail a run"; exit 1; \
	  fi; \
	  echo "$$name: $$check failed, $$(grep -m 1 'caught by' $$log | sed 's/.*caught by //')"; \
	done

.PHONY: bench-sim bench-verilator mutants-caught mutants-open mutants-unit partition-checks-bad
