SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

LEVELS := tmu_tile tmu_norm palisade_tmu
PARTITIONS := tmu_tile tmu_norm

# Flops and tie cells come from the first threshold; layout must load the same three.
SYNTH_VT := LVT RVT SLVT
PNR_VT ?= $(SYNTH_VT)

include tools/tools.mk
-include flow/pnr.mk
-include flow/route.mk
-include flow/check.mk
-include flow/flat.mk
-include flow/handoff.mk

# SOURCES
RTL_LIST := tests/top/files.f
PACKAGES := rtl/tmu_pkg.sv rtl/tmu_tables_pkg.sv
# Files that the list does not name yet follow it. Without the list, packages come first.
LISTED := $(if $(wildcard $(RTL_LIST)),$(foreach f,$(filter rtl/%.sv,$(shell sed -e 's://.*::' $(RTL_LIST))),$(wildcard $(f))))
RTL := $(or $(LISTED),$(PACKAGES)) $(filter-out $(LISTED) $(PACKAGES),$(sort $(wildcard rtl/*.sv)))

# SYNTHESIS
# The top reads the partitions' slow views once layout has written them; with
# BOX_PARTITIONS=1, or before then, they are black boxes with their RTL ports.
PARTITION_VIEWS := $(if $(BOX_PARTITIONS),,$(wildcard $(foreach p,$(PARTITIONS),build/$(p)/views/$(p)_slow.lib)))

define synth_level
build/$(1)/synth/$(1).v: $(RTL) $(RTL_LIST) $(SYNTH_LIBS) constraints/$(1).sdc tools/synth.tcl $(2)
	@mkdir -p $$(@D)
	@printf '%s\n' $(RTL) > $$(@D)/sources.f
	@echo "$(1): synthesis"
	@/usr/bin/time -f "wall %e s, peak %M kB" -o $$(@D)/time.txt \
	  $(SYNTHESIZE) $(1) $$(@D)/sources.f "$(3)" "$(2)" > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }

synth-$(1): build/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef

$(eval $(call synth_level,tmu_tile))
$(eval $(call synth_level,tmu_norm))
$(eval $(call synth_level,palisade_tmu,$(PARTITION_VIEWS),$(PARTITIONS)))

synth: $(foreach l,$(LEVELS),synth-$(l))
libs: $(SYNTH_LIBS)
.PHONY: synth libs

# CONFIGURATION CHECKS
# Each run writes to its own folder, so they may follow one another freely.
SIGNOFF_JOBS ?= 8

validate:
	@for f in $(foreach l,$(LEVELS),signoff/$(l).toml); do signoff validate $$f || exit 1; done

$(foreach l,$(LEVELS),check-design-$(l)): check-design-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff-design/$*

# Constraints against the synthesized netlist, or a placed DEF given as EARLY=...
.SECONDEXPANSION:
$(foreach l,$(LEVELS),early-$(l)): early-%: build/$$*/synth/$$*.v
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(or $(EARLY),$<) --out build/signoff-early/$*

check-config: validate $(foreach l,$(LEVELS),check-design-$(l))
.PHONY: validate check-config $(foreach l,$(LEVELS),early-$(l) check-design-$(l))

include tools/equiv.mk
include scripts/targets.mk
include tests/xprop/xprop.mk
-include tests/scan/scan.mk
-include tests/bist/bist.mk
-include tests/collar/collar.mk
-include tests/scan_reach/reach.mk
-include tb/bench.mk

# SIGN-OFF
# Every level rebuilt and signed off whole, then the project's own checks. It runs
# outside CI, for about five hours (scripts/signoff.sh gives the schedule).
# RELEASE=1 makes each level's whole run its release run (--release in place of
# --record), which compares its figures with runs/signoff.csv.
signoff:
	RELEASE=$(RELEASE) scripts/signoff.sh
.PHONY: signoff

# CONTINUOUS INTEGRATION
# The project's test command is 'make ci'. Each step fails the run on its own.
CI_LEVELS_FUNCTION ?= palisade_tmu tmu_tile tmu_norm
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_UNITS := tests/model/files.f:tmu_model_tb tests/tile/files.f:tmu_tile_tb tests/norm/files.f:tmu_norm_tb \
  tests/ctrl/files.f:tb_ctrl_regs tests/ctrl/files.f:tb_ctrl_bist tests/ctrl/files.f:tb_ctrl_reset

ci-tables:
	@mkdir -p build/ci
	python3 scripts/gen_tables.py build/ci/tmu_tables_pkg.sv
	cmp build/ci/tmu_tables_pkg.sv rtl/tmu_tables_pkg.sv

ci-units:
	@for unit in $(CI_UNITS); do scripts/run_bench.sh $${unit%%:*} $${unit##*:} || exit 1; done

ci-pipeline:
	tests/pipeline/run.sh
	tests/pipeline/run.sh tests/cases/pipeline_extra_stage.patch

ci-function:
	@for level in $(CI_LEVELS_FUNCTION); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out build/signoff-function/$$level || exit 1; \
	done

ci-flow:
	$(MAKE) flow-partitions
	$(MAKE) flow-top
	$(MAKE) check-floorplan-bad

# The early checks read only the placed DEFs, which the flow has written. They run
# side by side and outside make's rules, so that they do not race the layout
# checks for the stages' input hashes.
ci-early:
	@mkdir -p build/signoff-early
	@pids=""; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 --early build/$$level/detail_place/$$level.def \
	    --out build/signoff-early/$$level > build/signoff-early/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|fail ' build/signoff-early/$$level.log; done; \
	exit $$status

# Checks of the routed levels. The drop shares need a whole sign-off run, which CI
# does not make, so the target check leaves them out and says so.
# One goal a make, since the faulty cases share their inputs with the plain ones.
ci-layout:
	$(MAKE) check-route
	$(MAKE) check-route-bad
	$(MAKE) targets TARGETS_OPTIONS=--without-ir
	$(MAKE) targets-bad
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad
	$(MAKE) flat-timing
	$(MAKE) flat-timing-bad
	$(MAKE) xprop-gates
	$(MAKE) bist
	$(MAKE) scan-reach
	$(MAKE) scan-reach-bad
	$(MAKE) check-collar-bad
	$(MAKE) check-collar

ci-equiv:
	$(MAKE) equiv-final
	$(MAKE) equiv-tmu_tile-bad

ci:
	$(MAKE) ci-tables ci-units ci-pipeline xprop xprop-bad
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) -j 2 ci-early ci-layout
	$(MAKE) ci-equiv

.PHONY: ci ci-tables ci-units ci-pipeline ci-function ci-flow ci-early ci-layout ci-equiv
