# HAND-OFF
# The views that chip integration takes, per level, in HANDOFF_BUILD/LEVEL. The
# hand-off never starts a layout stage: it reads what the flow left in the final
# and views folders, by content hash, and fails on a file that is missing there.
HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_TOP := palisade_tmu
HANDOFF_PARTITIONS := tmu_tile tmu_norm
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_BIST_DIR = $(or $(BIST_BUILD),build/bist)
HANDOFF_SIGNOFF ?= build/signoff

handoff_final = $(or $(HANDOFF_FINAL_$(1)),$(ROUTE_BUILD)/$(1)/final)
handoff_views = $(PNR_BUILD)/$(1)/views/$(1).lef $(foreach c,$(HANDOFF_CORNERS),$(PNR_BUILD)/$(1)/views/$(1)_$(c).lib)
handoff_sources = $(foreach s,odb gds v spef,$(call handoff_final,$(1))/$(1).$(s)) $(call handoff_final,$(1))/inputs.sha \
  $(if $(filter $(HANDOFF_TOP),$(1)),$(foreach p,$(HANDOFF_PARTITIONS),$(call handoff_views,$(p))),$(call handoff_views,$(1))) \
  $(call pnr_sdc,$(1)) $(PNR_TECH_LEF)
handoff_dir = $(HANDOFF_BUILD)/$(1)
handoff_session = $(abspath $(HANDOFF_WORK)/$(1)/session)

# A session reads the level's own copy of its constraints, so that what is resolved
# and what the check compares with the layout's record are one file, and writes into
# the hand-off's work folder alone.
handoff_env = $(call pnr_env,$(1),$(or $(2),slow)) SDC_FILE=$(abspath $(HANDOFF_WORK)/$(1)/constraints.sdc) \
  RESULTS_DIR=$(call handoff_session,$(1))

define handoff_level
# SOURCES
# Rewritten only when a source's content changes, so that nothing is redone for a
# rerun of the flow that changed nothing.
$(HANDOFF_WORK)/$(1)/sources.sha: FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_sources,$(1)); do \
	  test -s $$$$file || { echo "$(1): $$$$file is missing or empty"; exit 1; }; \
	done
	@sha256sum $(call handoff_sources,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# COPIES
# The final stage's record of its inputs and the constraints come along for the check.
$(HANDOFF_WORK)/$(1)/copy.stamp: $(HANDOFF_WORK)/$(1)/sources.sha
	@echo "$(1): hand-off copies"
	@mkdir -p $(call handoff_dir,$(1)) $(call handoff_session,$(1))/final
	@cp --reflink=auto $(foreach s,gds v spef,$(call handoff_final,$(1))/$(1).$(s)) $(call handoff_dir,$(1))/
	$(if $(filter $(HANDOFF_TOP),$(1)),,@cp --reflink=auto $(call handoff_views,$(1)) $(call handoff_dir,$(1))/)
	@cp $(call handoff_final,$(1))/inputs.sha $(HANDOFF_WORK)/$(1)/built_from.sha
	@cp $(call pnr_sdc,$(1)) $(HANDOFF_WORK)/$(1)/constraints.sdc
	@ln -sf $(abspath $(call handoff_final,$(1)))/$(1).odb $(abspath $(call handoff_final,$(1)))/$(1).spef \
	  $(call handoff_session,$(1))/final/
	@touch $$@

# RESOLVED CONSTRAINTS
# One session a mode. The func session also lists the ports whose paths meet an SRAM.
$(foreach m,$(HANDOFF_MODES),
$(call handoff_dir,$(1))/$(1)_$(m).sdc: $(HANDOFF_WORK)/$(1)/copy.stamp flow/handoff_sdc.tcl flow/route_common.tcl \
    flow/common.tcl flow/config/$(1).tcl
	@echo "$(1): $(m) constraints"
	@$(call handoff_env,$(1)) TMU_MODE=$(m) HANDOFF_DB=$(call handoff_session,$(1))/final/$(1).odb \
	  HANDOFF_SPEF=$(call handoff_session,$(1))/final/$(1).spef HANDOFF_SDC=$(abspath $$@).new \
	  $(if $(filter func,$(m)),HANDOFF_SRAM_PORTS=$(abspath $(HANDOFF_WORK)/$(1)/sram_ports.txt)) \
	  /usr/bin/time -f "wall %e s, peak %M kB" -o $(HANDOFF_WORK)/$(1)/sdc_$(m).time \
	  $(PNR) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(m).log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(m).log; exit 1; }
	@mv $$@.new $$@
)

$(HANDOFF_WORK)/$(1)/sram_ports.txt: $(call handoff_dir,$(1))/$(1)_func.sdc
	@test -s $$@ || { echo "$(1): the func session wrote no $$@"; exit 1; }

# NOTES
$(call handoff_dir,$(1))/notes.rst: $(HANDOFF_WORK)/$(1)/sram_ports.txt $(call handoff_dir,$(1))/$(1)_func.sdc \
    $(HANDOFF_WORK)/$(1)/copy.stamp signoff/$(1).toml scripts/handoff_notes.py
	@python3 scripts/handoff_notes.py $(1) --folder $(call handoff_dir,$(1)) \
	  --macros $(PNR_MACROS_$(1)) $(if $(PNR_BLOCKS_$(1)),--partitions $(PNR_BLOCKS_$(1))) \
	  --sram-ports $(HANDOFF_WORK)/$(1)/sram_ports.txt --config signoff/$(1).toml \
	  --signoff $(HANDOFF_SIGNOFF)/$(1)/report.json

handoff-$(1): $(foreach m,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1)_$(m).sdc) $(call handoff_dir,$(1))/notes.rst
.PHONY: handoff-$(1)
endef

$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

# TOP VIEWS
# The top's abstract and its Liberty at each corner, as the partitions' are made, from
# the top's final database with the partitions' views of the same corner: one corner
# a session, since with several loaded the fast view takes the slow delays.
HANDOFF_TOP_DIR := $(call handoff_dir,$(HANDOFF_TOP))
HANDOFF_TOP_WORK := $(HANDOFF_WORK)/$(HANDOFF_TOP)
handoff_top_view = $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP)$(if $(filter lef,$(1)),.lef,_$(1).lib)
handoff_view_inputs = $(HANDOFF_TOP_WORK)/copy.stamp flow/views.tcl flow/common.tcl

define handoff_top_view_rule
$(call handoff_top_view,$(1)): $(handoff_view_inputs)
	@echo "$(HANDOFF_TOP): $(1) view"
	@$(call handoff_env,$(HANDOFF_TOP),$(if $(filter lef,$(1)),slow,$(1))) $(if $(filter lef,$(1)),VIEW_LEF=1) \
	  /usr/bin/time -f "wall %e s, peak %M kB" -o $(HANDOFF_TOP_WORK)/view_$(1).time \
	  $(PNR) -exit flow/views.tcl > $(HANDOFF_TOP_WORK)/view_$(1).log 2>&1 || \
	  { tail -20 $(HANDOFF_TOP_WORK)/view_$(1).log; exit 1; }
	@mv $(call handoff_session,$(HANDOFF_TOP))/views/$$(notdir $$@).new $$@
endef

$(foreach v,lef $(HANDOFF_CORNERS),$(eval $(call handoff_top_view_rule,$(v))))

# PIN MAP AND PARTITION PORT BUDGETS
$(HANDOFF_TOP_DIR)/pins.rst: $(call handoff_top_view,lef) scripts/pin_map.py
	@python3 scripts/pin_map.py $< --macro $(HANDOFF_TOP) --out $@

define handoff_budget_rule
$(HANDOFF_TOP_DIR)/budgets/$(1).rst: signoff/$(1).toml $(foreach m,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1)_$(m).sdc) \
    $(HANDOFF_WORK)/$(1)/copy.stamp scripts/port_budgets.py
	@mkdir -p $$(@D)
	@python3 scripts/port_budgets.py $(1) --toml signoff/$(1).toml --lef $(call handoff_dir,$(1))/$(1).lef \
	  $(foreach m,$(HANDOFF_MODES),--sdc $(m)=$(call handoff_dir,$(1))/$(1)_$(m).sdc) --out $$@
endef

$(foreach p,$(HANDOFF_PARTITIONS),$(eval $(call handoff_budget_rule,$(p))))

# BIST LOG
# Taken from the BIST target's own run. Without that target, or without a log from
# it, the hand-off fails.
handoff-bist: bist
	@rm -rf $(HANDOFF_TOP_DIR)/bist
	@mkdir -p $(HANDOFF_TOP_DIR)/bist
	@ls $(HANDOFF_BIST_DIR)/*.log > /dev/null 2>&1 || { echo "no BIST log in $(HANDOFF_BIST_DIR)"; exit 1; }
	@cp $(HANDOFF_BIST_DIR)/*.log $(HANDOFF_TOP_DIR)/bist/
	@echo "$(HANDOFF_TOP): BIST logs $$(cd $(HANDOFF_TOP_DIR)/bist && echo *.log)"

handoff-$(HANDOFF_TOP): $(foreach v,lef $(HANDOFF_CORNERS),$(call handoff_top_view,$(v))) $(HANDOFF_TOP_DIR)/pins.rst \
  $(foreach p,$(HANDOFF_PARTITIONS),$(HANDOFF_TOP_DIR)/budgets/$(p).rst)

# CHECK AND MANIFEST
handoff_check = python3 scripts/handoff_check.py --top $(HANDOFF_TOP) --partitions $(HANDOFF_PARTITIONS)

# A layout rebuilt while the hand-off ran would leave views of two layouts together.
handoff: $(foreach l,$(HANDOFF_LEVELS),handoff-$(l)) handoff-bist
	@for level in $(HANDOFF_LEVELS); do \
	  sha256sum --quiet -c $(HANDOFF_WORK)/$$level/sources.sha || \
	    { echo "$$level: sources changed while the hand-off ran"; exit 1; }; \
	done
	@$(handoff_check) --root $(HANDOFF_BUILD) --levels $(HANDOFF_LEVELS) --manifest $(HANDOFF_BUILD)/MANIFEST

# Sessions load up to the whole top and take PNR_THREADS each, so they run one at a time.
.NOTPARALLEL: handoff $(foreach l,$(HANDOFF_LEVELS),handoff-$(l))

# BAD CASES
# Scratch copies of the partitions' hand-off, linked to the real files: one as it is,
# and one for each case with the case's faults planted. Against the copy as it is,
# exactly the case's items must newly fail, and nothing that failed there may pass.
HANDOFF_BAD_CASES := tests/cases/handoff_empty_view.txt tests/cases/handoff_stale_inputs.txt
HANDOFF_BAD_DIR := $(HANDOFF_BUILD)/bad

define handoff_scratch
	rm -rf $(1); mkdir -p $(1)/work; \
	for level in $(HANDOFF_PARTITIONS); do cp -rs $(abspath $(HANDOFF_BUILD))/$$level $(1)/; done; \
	for level in $(HANDOFF_LEVELS); do cp -rs $(abspath $(HANDOFF_WORK))/$$level $(1)/work/; done
endef

handoff_failures = awk '$$1 == "FAIL" {print $$2}' $(1) | sort

handoff-bad: $(foreach p,$(HANDOFF_PARTITIONS),handoff-$(p)) $(HANDOFF_TOP_WORK)/copy.stamp $(HANDOFF_BAD_CASES)
	@$(call handoff_scratch,$(HANDOFF_BAD_DIR)/as_is)
	@$(handoff_check) --root $(HANDOFF_BAD_DIR)/as_is --levels $(HANDOFF_PARTITIONS) > $(HANDOFF_BAD_DIR)/as_is.log 2>&1; \
	  grep -q '^handoff_check: .* passed' $(HANDOFF_BAD_DIR)/as_is.log || { cat $(HANDOFF_BAD_DIR)/as_is.log; exit 1; }
	@$(call handoff_failures,$(HANDOFF_BAD_DIR)/as_is.log) > $(HANDOFF_BAD_DIR)/as_is.fail
	@for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $$case .txt); scratch=$(HANDOFF_BAD_DIR)/$$name; \
	  $(call handoff_scratch,$$scratch); \
	  grep -v '^#' $$case | while read action file item; do \
	    test -L $$scratch/$$file || { echo "$$case: no $$file in the hand-off"; exit 1; }; \
	    real=$$(readlink $$scratch/$$file); rm $$scratch/$$file; \
	    case $$action in \
	      empty) : > $$scratch/$$file ;; \
	      change) { cat $$real; echo "# changed for $$name"; } > $$scratch/$$file ;; \
	      *) echo "$$case: unknown fault $$action"; exit 1 ;; \
	    esac; \
	    echo $$item; \
	  done | sort > $$scratch.expected || exit 1; \
	  judged=$$(comm -12 $(HANDOFF_BAD_DIR)/as_is.fail $$scratch.expected); \
	  test -z "$$judged" || { echo "$$case cannot be judged: $$judged already fails on the copy as it is"; exit 1; }; \
	  echo "hand-off check on $$scratch"; \
	  if $(handoff_check) --root $$scratch --levels $(HANDOFF_PARTITIONS) > $$scratch.log 2>&1; then \
	    cat $$scratch.log; echo "the check passed a faulty hand-off ($$case)"; exit 1; \
	  fi; \
	  $(call handoff_failures,$$scratch.log) > $$scratch.fail; \
	  echo "new failures: $$(comm -13 $(HANDOFF_BAD_DIR)/as_is.fail $$scratch.fail | tr '\n' ' ')"; \
	  comm -13 $(HANDOFF_BAD_DIR)/as_is.fail $$scratch.fail | diff $$scratch.expected - > /dev/null || \
	    { echo "new failures differ from those of $$case: $$(cat $$scratch.expected | tr '\n' ' ')"; exit 1; }; \
	  lost=$$(comm -23 $(HANDOFF_BAD_DIR)/as_is.fail $$scratch.fail); \
	  test -z "$$lost" || { echo "failures of the copy as it is passed with $$case: $$lost"; exit 1; }; \
	done
	@echo "handoff-bad: failed as expected"

.PHONY: handoff handoff-bist handoff-$(HANDOFF_TOP) handoff-bad
