# FLAT TIMING
# The top's netlist with every partition copy in place as its own routed netlist,
# each with its own parasitics, one mode and corner a session: setup at slow, hold
# at fast. With FLAT_SPEF empty the top's wires and clocks are ideal.
FLAT_BUILD ?= build/flat
FLAT_LEVEL := palisade_tmu
FLAT_PARTITIONS := tmu_tile tmu_norm
FLAT_MODES := func bist shift
FLAT_CORNERS := slow fast
FLAT_JOBS ?= 6

FLAT_NETLIST ?= build/$(FLAT_LEVEL)/final/$(FLAT_LEVEL).v
FLAT_SPEF ?= build/$(FLAT_LEVEL)/final/$(FLAT_LEVEL).spef
$(foreach p,$(FLAT_PARTITIONS),$(eval FLAT_NETLIST_$(p) ?= build/$(p)/final/$(p).v))
$(foreach p,$(FLAT_PARTITIONS),$(eval FLAT_SPEF_$(p) ?= build/$(p)/final/$(p).spef))

FLAT_BUDGETS ?= $(foreach p,$(FLAT_PARTITIONS),$(p)=signoff/$(p).toml)
FLAT_PENDING ?= signoff/pending
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLAT_VT ?= LVT RVT SLVT

flat_macros := $(sort $(foreach p,$(FLAT_PARTITIONS),$(PNR_MACROS_$(p))))
flat_inputs = $(FLAT_NETLIST) $(FLAT_SPEF) $(foreach p,$(FLAT_PARTITIONS),$(FLAT_NETLIST_$(p)) $(FLAT_SPEF_$(p)))

# Environment of one session: level, netlist, its parasitics and the partitions inside it
flat_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(FLAT_PLATFORM) FLOW_DIR=$(CURDIR)/flow \
  RESULTS_DIR=$(abspath $(4)) NUM_CORES=$(PNR_THREADS) \
  CORNER=$(3) TMU_MODE=$(2) ASAP7_USE_VT="$(FLAT_VT)" BLOCKS= SDC_FILE=$(CURDIR)/constraints/$(1).sdc TECH_LEF=$(abspath $(PNR_TECH_LEF)) \
  MACROS="$(PNR_MACROS_$(1)) $(if $(5),$(flat_macros))" PARTITION_MACROS="$(if $(5),$(flat_macros))" \
  NETLIST=$(abspath $(6)) SPEF=$(if $(7),$(abspath $(7))) PARTITIONS="$(5)" \
  PARTITION_NETLISTS="$(foreach p,$(5),$(abspath $(FLAT_NETLIST_$(p))))" \
  PARTITION_SPEFS="$(foreach p,$(5),$(abspath $(FLAT_SPEF_$(p))))"

# A run starts again when its inputs or settings change.
define flat_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flat_session
	@echo "flat timing: $(notdir $(@D))"
	@$(1) /usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(PNR) -exit flow/flat_timing.tcl > $(@D)/flat.log 2>&1 || { tail -20 $(@D)/flat.log; rm -f $@; exit 1; }
endef

# RUNS
define flat_run
$(FLAT_BUILD)/$(1)-$(2)/inputs.sha: $(flat_inputs) constraints/$(FLAT_LEVEL).sdc flow/flat_timing.tcl \
    flow/common.tcl $(PNR_TECH_LEF) FORCE
	$$(call flat_hash,$(FLAT_SPEF) $(FLAT_VT))

$(FLAT_BUILD)/$(1)-$(2)/figures.csv: $(FLAT_BUILD)/$(1)-$(2)/inputs.sha
	$$(call flat_session,$$(call flat_env,$(FLAT_LEVEL),$(1),$(2),$$(@D),$(FLAT_PARTITIONS),$(FLAT_NETLIST),$(FLAT_SPEF)))

flat-timing-$(1)-$(2): $(FLAT_BUILD)/$(1)-$(2)/figures.csv
.PHONY: flat-timing-$(1)-$(2)
endef

# Each partition alone at the fast corner, for its hold against the flat run
define flat_alone
$(FLAT_BUILD)/alone-$(1)-$(2)/inputs.sha: $(FLAT_NETLIST_$(1)) $(FLAT_SPEF_$(1)) constraints/$(1).sdc \
    flow/flat_timing.tcl flow/common.tcl $(PNR_TECH_LEF) FORCE
	$$(call flat_hash,$(FLAT_VT))

$(FLAT_BUILD)/alone-$(1)-$(2)/figures.csv: $(FLAT_BUILD)/alone-$(1)-$(2)/inputs.sha
	$$(call flat_session,$$(call flat_env,$(1),$(2),fast,$$(@D),,$(FLAT_NETLIST_$(1)),$(FLAT_SPEF_$(1))))

flat-timing-alone-$(1)-$(2): $(FLAT_BUILD)/alone-$(1)-$(2)/figures.csv
.PHONY: flat-timing-alone-$(1)-$(2)
endef

$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(eval $(call flat_run,$(m),$(c)))))
$(foreach p,$(FLAT_PARTITIONS),$(foreach m,$(FLAT_MODES),$(eval $(call flat_alone,$(p),$(m)))))

# SUMMARY
flat_summary = python3 scripts/flat_summary.py --build $(FLAT_BUILD) $(addprefix --budget ,$(FLAT_BUDGETS))

flat-timing:
	$(MAKE) -j $(FLAT_JOBS) $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),flat-timing-$(m)-$(c))) \
	  $(foreach p,$(FLAT_PARTITIONS),$(foreach m,$(FLAT_MODES),flat-timing-alone-$(p)-$(m)))
	@$(flat_summary) --modes $(FLAT_MODES) --pending $(FLAT_PENDING) \
	  > $(FLAT_BUILD)/summary.txt; status=$$?; cat $(FLAT_BUILD)/summary.txt; exit $$status

# Least margin of each port group of the plan's budget table, from the runs above
flat_budget_table := $(FLAT_BUILD)/budget_table.rst

budget-table:
	@python3 scripts/budget_margins.py --build $(FLAT_BUILD) $(addprefix --budget ,$(FLAT_BUDGETS)) \
	  > $(flat_budget_table).new || { rm -f $(flat_budget_table).new; exit 1; }
	@mv $(flat_budget_table).new $(flat_budget_table)
	@cat $(flat_budget_table)

# A tile budget that no copy can meet: the summary must fail on exactly these rows.
BAD_FLAT_BUDGET := tests/cases/flat_budget_tight_tile.toml
BAD_FLAT_FAILS := flat/budget/u_tile0/input/func flat/budget/u_tile1/input/func \
  flat/budget/u_tile2/input/func flat/budget/u_tile3/input/func
BAD_FLAT_LOG := $(FLAT_BUILD)/summary_bad.txt

flat-timing-bad: $(FLAT_BUILD)/func-slow/figures.csv
	@echo "flat timing: summary on $(BAD_FLAT_BUDGET)"
	@if python3 scripts/flat_summary.py --build $(FLAT_BUILD) --runs func-slow --checks budget \
	    --budget tmu_tile=$(BAD_FLAT_BUDGET) > $(BAD_FLAT_LOG) 2>&1; then \
	  cat $(BAD_FLAT_LOG); echo "the summary passed a budget that cannot be met"; exit 1; \
	fi
	@grep ' FAIL' $(BAD_FLAT_LOG)
	@for key in $(BAD_FLAT_FAILS); do \
	  grep -Eq "^$$key +.* FAIL" $(BAD_FLAT_LOG) || { echo "no FAIL on $$key"; exit 1; }; \
	done
	@test $$(grep -c ' FAIL' $(BAD_FLAT_LOG)) -eq $(words $(BAD_FLAT_FAILS)) || \
	  { echo "failures other than $(BAD_FLAT_FAILS)"; exit 1; }
	@echo "flat-timing-bad: failed as expected"

.PHONY: flat-timing flat-timing-bad budget-table FORCE
FORCE:
