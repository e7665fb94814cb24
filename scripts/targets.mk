# PLAN TARGETS
# LEVEL in a path stands for the level's name, and the same variable with _LEVEL
# appended sets one level alone, so that another build can stand in for the final one
# (TARGETS_FINAL=build/snap TARGETS_SIGNOFF_tmu_tile=build/targets/signoff-tile).
TARGETS_BUILD ?= build/targets
TARGETS_FINAL ?= build/LEVEL/final
TARGETS_OUTLINE ?= build/LEVEL/floorplan/outline.rpt
TARGETS_CHAINS ?= build/LEVEL/final/chains.rpt
TARGETS_SIGNOFF ?= build/signoff/LEVEL
TARGETS_SETTINGS ?=
TARGETS_OPTIONS ?=
TARGETS_SRAMS := fakeram_256x64 fakeram7_64x256
TARGETS_TOP := palisade_tmu
TARGETS_PARTITIONS := tmu_tile tmu_norm
TARGETS_LEVELS := $(TARGETS_PARTITIONS) $(TARGETS_TOP)

-include tools/sim_targets.mk

# $(call targets_input,VARIABLE,LEVEL)
targets_input = $(or $($(1)_$(2)),$(subst LEVEL,$(2),$($(1))))
targets_dump = $(TARGETS_BUILD)/$(1)/layout.tsv
targets_is_top = $(filter $(TARGETS_TOP),$(1))

# LAYOUT DUMP
# source.txt names the database, and changes only when another one is named, so that
# a dump of one build is never taken for another's. Without a final layout no dump is
# written, and the check fails every item that needs one.
define targets_dump_rule
$(TARGETS_BUILD)/$(1)/source.txt: targets-force
	@mkdir -p $$(@D)
	@echo "$(abspath $(call targets_input,TARGETS_FINAL,$(1))/$(1).odb)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call targets_dump,$(1)): $(TARGETS_BUILD)/$(1)/source.txt $(wildcard $(call targets_input,TARGETS_FINAL,$(1))/$(1).odb) \
    scripts/dump_layout.tcl flow/config/$(1).tcl
	@rm -f $$@
	@if [ -f $$$$(cat $$<) ]; then \
	  echo "$(1): layout dump"; \
	  LAYOUT_DB=$$$$(cat $$<) LAYOUT_CONFIG=$(CURDIR)/flow/config/$(1).tcl MACROS="$(TARGETS_SRAMS)" \
	  LAYOUT_DUMP=$$(abspath $$@) $$(PNR) -exit scripts/dump_layout.tcl > $$(@D)/dump.log 2>&1 || \
	  { tail -20 $$(@D)/dump.log; exit 1; }; \
	else \
	  echo "$(1): no final layout at $$$$(cat $$<)"; \
	fi
endef

$(foreach l,$(TARGETS_LEVELS),$(eval $(call targets_dump_rule,$(l))))

# BIST ACTIVITY
# The bench's BIST test with a monitor on every SRAM. The schedule does not depend on
# data, so one whole run visits every cycle of it. The bench's own verdict is left to
# sign-off: the log keeps the simulator's exit status and the check reads the figures.
TARGETS_BIST_LOG := $(TARGETS_BUILD)/bist/activity.log
TARGETS_BIST_ARGS := +test=bist +seed=8

$(TARGETS_BIST_LOG): $(RTL) $(wildcard tb/*.sv model/*.v tests/targets/*.sv) tests/targets/files.f tests/top/files.f
	@mkdir -p $(@D)
	@echo "$(TARGETS_TOP): BIST activity run"
	@$(TARGETS_SIMULATE) tests/targets/files.f $(TARGETS_BIST_ARGS) > $@.new 2>&1; echo "simulator exit $$?" >> $@.new
	@mv $@.new $@

# CHECKS
targets_inputs = --layout $(call targets_dump,$(1)) \
  --outline $(call targets_input,TARGETS_OUTLINE,$(1)) \
  --chains $(call targets_input,TARGETS_CHAINS,$(1)) \
  --netlist $(call targets_input,TARGETS_FINAL,$(1))/$(1).v \
  --signoff $(call targets_input,TARGETS_SIGNOFF,$(1)) \
  $(if $(call targets_is_top,$(1)),--bist-log $(TARGETS_BIST_LOG) --bist-rtl rtl/tmu_bist.sv \
    $(foreach p,$(TARGETS_PARTITIONS),--partition $(p)=$(call targets_dump,$(p)) \
      --partition-signoff $(p)=$(call targets_input,TARGETS_SIGNOFF,$(p))))
targets_check = python3 scripts/check_targets.py $(1) $(call targets_inputs,$(1))

define targets_level
targets-$(1): $(call targets_dump,$(1)) \
    $(if $(call targets_is_top,$(1)),$(TARGETS_BIST_LOG) $(foreach p,$(TARGETS_PARTITIONS),$(call targets_dump,$(p))))
	@$(call targets_check,$(1)) $$(if $$(TARGETS_SETTINGS),--settings $$(TARGETS_SETTINGS)) $$(TARGETS_OPTIONS) \
	  > $(TARGETS_BUILD)/$(1)/targets.txt; status=$$$$?; cat $(TARGETS_BUILD)/$(1)/targets.txt; exit $$$$status
.PHONY: targets-$(1)
endef

$(foreach l,$(TARGETS_LEVELS),$(eval $(call targets_level,$(l))))

targets: $(foreach l,$(TARGETS_LEVELS),targets-$(l))
targets-force:
.PHONY: targets targets-force

# FAULTY SETTINGS
# The tile held to three limits far from its figures: the check must fail on exactly
# these items, which pass under the plan's limits, and judge every other item alike.
TARGETS_BAD_SETTINGS := tests/cases/targets_bad_tile.toml
TARGETS_BAD_FAILS := cells/slvt cells/spares scan/length
TARGETS_BAD_DIR := $(TARGETS_BUILD)/tmu_tile/bad
targets_space := $(subst ,, )
targets_verdicts = awk '$$1 ~ /^(PASS|FAIL)$$/ {print $$1, $$2}' $(1) | \
  grep -Ev ' ($(subst $(targets_space),|,$(TARGETS_BAD_FAILS)))$$' > $(2)

targets-bad: $(call targets_dump,tmu_tile)
	@mkdir -p $(TARGETS_BAD_DIR)
	@echo "tmu_tile: target check on $(TARGETS_BAD_SETTINGS)"
	@$(call targets_check,tmu_tile) > $(TARGETS_BAD_DIR)/plan.txt || true
	@if $(call targets_check,tmu_tile) --settings $(TARGETS_BAD_SETTINGS) > $(TARGETS_BAD_DIR)/bad.txt; then \
	  echo "the check passed faulty settings"; exit 1; \
	fi
	@grep '^FAIL' $(TARGETS_BAD_DIR)/bad.txt
	@for item in $(TARGETS_BAD_FAILS); do \
	  grep -Eq "^FAIL +$$item " $(TARGETS_BAD_DIR)/bad.txt || { echo "no FAIL on $$item"; exit 1; }; \
	  grep -Eq "^PASS +$$item " $(TARGETS_BAD_DIR)/plan.txt || { echo "$$item fails under the plan's limits too"; exit 1; }; \
	done
	@$(call targets_verdicts,$(TARGETS_BAD_DIR)/plan.txt,$(TARGETS_BAD_DIR)/plan.verdicts)
	@$(call targets_verdicts,$(TARGETS_BAD_DIR)/bad.txt,$(TARGETS_BAD_DIR)/bad.verdicts)
	@cmp -s $(TARGETS_BAD_DIR)/plan.verdicts $(TARGETS_BAD_DIR)/bad.verdicts || \
	  { echo "verdicts other than $(TARGETS_BAD_FAILS) changed"; exit 1; }
	@echo "targets-bad: failed as expected"

.PHONY: targets-bad
