# SCAN SHIFT
# Netlists and chain reports come from build/LEVEL/final.
# SCAN_NETLIST_DIR names one folder that holds LEVEL.v for every level instead, with
# chains_LEVEL.rpt beside them where it has them (the development snapshot does).
include tools/sim.mk

SCAN_NETLIST_DIR ?=
SCAN_BUILD ?= build/scan
SCAN_SEED ?= 1
SCAN_LIMIT ?= 350

SCAN_LEVELS := tmu_tile tmu_norm palisade_tmu
SCAN_PARTS_palisade_tmu := tmu_tile tmu_norm

# Nets that must stay low for the whole run: the tile's own port, and at the top the
# far tiles' fwd_en, which the top ties low.
SCAN_HELD_LOW_tmu_tile := fwd_en
SCAN_HELD_LOW_palisade_tmu := u_tile1.fwd_en u_tile3.fwd_en

scan_dir = $(or $(SCAN_NETLIST_DIR),build/$(1)/final)
scan_netlist = $(call scan_dir,$(1))/$(1).v
scan_report = $(or $(wildcard $(call scan_dir,$(1))/chains_$(1).rpt),build/$(1)/final/chains.rpt)
scan_netlists = $(foreach level,$(1) $(SCAN_PARTS_$(1)),$(call scan_netlist,$(level)))
scan_reports = $(foreach level,$(1) $(SCAN_PARTS_$(1)),$(level)=$(call scan_report,$(level)))

define scan_level
scan-shift-$(1):
	@SCAN_SIMULATE='$$(call scan_sim,$(SCAN_BUILD)/$(1)/files.f,scan_shift_tb,$(SCAN_SEED))' \
	  SCAN_REPORTS='$$(call scan_reports,$(1))' SCAN_HELD_LOW='$(SCAN_HELD_LOW_$(1))' SCAN_LIMIT=$(SCAN_LIMIT) \
	  tests/scan/run.sh $(1) $(SCAN_BUILD)/$(1) $$(call scan_netlists,$(1))

.PHONY: scan-shift-$(1)
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

scan-shift: $(foreach level,$(SCAN_LEVELS),scan-shift-$(level))

# FAILING CASES
# Each case edits the tile netlist, and passes only if the stage that it names fails.
SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.edit))

scan-shift-bad:
	@for case in $(SCAN_CASES); do \
	  out=$(SCAN_BUILD)/bad/$$(basename $$case .edit); \
	  SCAN_SIMULATE="$(call scan_sim,$$out/files.f,scan_shift_tb,$(SCAN_SEED))" \
	    SCAN_REPORTS='$(call scan_reports,tmu_tile)' SCAN_HELD_LOW='$(SCAN_HELD_LOW_tmu_tile)' \
	    SCAN_LIMIT=$(SCAN_LIMIT) tests/scan/run.sh --case $$case tmu_tile $$out $(call scan_netlist,tmu_tile) || exit 1; \
	done

.PHONY: scan-shift scan-shift-bad
