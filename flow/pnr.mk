# PLACEMENT FLOW
# Every stage is plain OpenROAD Tcl. The team's tool include sets PNR and PNR_THREADS;
# these stand-ins keep the flow usable without it.
PNR ?= openroad
PNR_THREADS ?= 4
PNR_VIEWER ?= openroad

PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_BUILD ?= build
PNR_VT ?= LVT RVT SLVT
PNR_LEVELS := tmu_tile tmu_norm palisade_tmu
PNR_STAGES := floorplan pdn scan_swap spares global_place scan_stitch detail_place report
PNR_CORNERS := slow typical fast

# LEVELS
PNR_MACROS_tmu_tile := fakeram7_64x256
PNR_MACROS_tmu_norm := fakeram7_64x256
PNR_MACROS_palisade_tmu := fakeram_256x64
PNR_BLOCKS_palisade_tmu := tmu_tile tmu_norm
PNR_SOURCES_palisade_tmu_floorplan := flow/fences.tcl

# TECHNOLOGY LEF
# Every session reads a run-time copy of the kit's technology LEF that adds the V1
# cut rules which the kit leaves out (scripts/tech_lef.py).
PNR_KIT_TECH_LEF = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef
PNR_TECH_LEF ?= build/tech/asap7_tech_1x_201209.lef
$(PNR_TECH_LEF): scripts/tech_lef.py
	@python3 scripts/tech_lef.py $(PNR_KIT_TECH_LEF) $@

# The viewer leaves out cells drawn under a pixel high, so each level is drawn at
# 0.25 um a pixel in the build folder. The copy in runs/ is averaged down to at most
# PNR_PICTURE_MAX pixels wide in 64 colours, which keeps the cells as grey, and
# without time stamps, so that the same layout gives the same file.
PNR_PICTURE_RESOLUTION ?= 0.25
PNR_PICTURE_MAX ?= 1000
PNR_IMAGE ?= magick

pnr_netlist = $(or $(PNR_NETLIST_$(1)),$(PNR_BUILD)/$(1)/synth/$(1).v)
pnr_sdc = $(or $(PNR_SDC_$(1)),constraints/$(1).sdc)
pnr_views = $(foreach b,$(PNR_BLOCKS_$(1)),$(PNR_BUILD)/$(b)/views/$(b).lef \
  $(foreach c,$(PNR_CORNERS),$(PNR_BUILD)/$(b)/views/$(b)_$(c).lib))
pnr_script = flow/$(2)$(if $(and $(filter floorplan pdn,$(2)),$(PNR_BLOCKS_$(1))),_top).tcl

# STAGE ORDER
PNR_BEFORE_pdn := floorplan
PNR_BEFORE_scan_swap := pdn
PNR_BEFORE_spares := scan_swap
PNR_BEFORE_global_place := spares
PNR_BEFORE_scan_stitch := global_place
PNR_BEFORE_detail_place := scan_stitch
PNR_BEFORE_report := detail_place
pnr_product = $(PNR_BUILD)/$(1)/$(2)/$(if $(filter report,$(2)),metrics.txt,$(1).odb)
pnr_inputs = $(if $(PNR_BEFORE_$(2)),$(call pnr_product,$(1),$(PNR_BEFORE_$(2))),$(call pnr_netlist,$(1)) $(call pnr_views,$(1)))

pnr_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow \
  RESULTS_DIR=$(CURDIR)/$(PNR_BUILD)/$(1) BUILD_ROOT=$(CURDIR)/$(PNR_BUILD) NUM_CORES=$(PNR_THREADS) \
  CORNER=$(or $(2),slow) ASAP7_USE_VT="$(PNR_VT)" MACROS="$(PNR_MACROS_$(1))" BLOCKS="$(PNR_BLOCKS_$(1))" \
  NETLIST=$(abspath $(call pnr_netlist,$(1))) SDC_FILE=$(abspath $(call pnr_sdc,$(1))) \
  TECH_LEF=$(abspath $(PNR_TECH_LEF))

# A stage runs again when the content of what it reads changes: inputs.sha holds their
# hashes and the settings, and is rewritten only when these differ.
define pnr_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define pnr_stage
$(PNR_BUILD)/$(1)/$(2)/inputs.sha: $(call pnr_inputs,$(1),$(2)) $(call pnr_sdc,$(1)) \
    flow/common.tcl flow/config/$(1).tcl $(call pnr_script,$(1),$(2)) $(PNR_SOURCES_$(1)_$(2)) $(PNR_TECH_LEF) FORCE
	$$(call pnr_hash,$(PNR_VT) $(PNR_MACROS_$(1)) $(PNR_BLOCKS_$(1)))

$(call pnr_product,$(1),$(2)): $(PNR_BUILD)/$(1)/$(2)/inputs.sha
	@echo "$(1): $(2)"
	@$(call pnr_env,$(1)) /usr/bin/time -f "wall %e s, peak %M kB" -o $$(@D)/time.txt \
	  $(PNR) -exit $(call pnr_script,$(1),$(2)) > $$(@D)/$(2).log 2>&1 || { tail -20 $$(@D)/$(2).log; exit 1; }
	@touch $$@

pnr-$(1)-$(2): $(call pnr_product,$(1),$(2))
.PHONY: pnr-$(1)-$(2)
endef

# A view is replaced only when its content changes.
keep_if_changed = if [ -f $(1) ] && cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

define pnr_level
$(foreach s,$(PNR_STAGES),$(eval $(call pnr_stage,$(1),$(s))))

runs/$(1)_placed.png: $(PNR_BUILD)/$(1)/detail_place/$(1).odb flow/picture.tcl
	@$(call pnr_env,$(1)) PICTURE_DEF=$(abspath $(PNR_BUILD)/$(1)/detail_place/$(1).def) \
	  PICTURE_PNG=$(abspath $(PNR_BUILD)/$(1)/placed.png) PICTURE_RESOLUTION=$(PNR_PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -exit flow/picture.tcl > $(PNR_BUILD)/$(1)/picture.log 2>&1
	@$(PNR_IMAGE) $(PNR_BUILD)/$(1)/placed.png -resize '$(PNR_PICTURE_MAX)x>' -colors 64 -define png:exclude-chunks=date,time PNG8:$$@

# Views for the level above: one session a corner. A view keeps its date when a
# rerun of the partition leaves it unchanged, so that the top is not redone.
$(PNR_BUILD)/$(1)/views/$(1).lef.stamp: $(PNR_BUILD)/$(1)/final/$(1).odb flow/views.tcl flow/common.tcl $(PNR_TECH_LEF)
	@mkdir -p $$(@D)
	@echo "$(1): abstract"
	@$(call pnr_env,$(1),slow) VIEW_LEF=1 $(PNR) -exit flow/views.tcl > $$(@D)/lef.log 2>&1 || { tail -20 $$(@D)/lef.log; exit 1; }
	@$$(call keep_if_changed,$(PNR_BUILD)/$(1)/views/$(1).lef)
	@touch $$@
$(PNR_BUILD)/$(1)/views/$(1).lef: $(PNR_BUILD)/$(1)/views/$(1).lef.stamp ;

$(foreach c,$(PNR_CORNERS),
$(PNR_BUILD)/$(1)/views/$(1)_$(c).lib.stamp: $(PNR_BUILD)/$(1)/final/$(1).odb flow/views.tcl flow/common.tcl $(call pnr_sdc,$(1)) $(PNR_TECH_LEF)
	@mkdir -p $$(@D)
	@echo "$(1): $(c) view"
	@$(call pnr_env,$(1),$(c)) $(PNR) -exit flow/views.tcl > $$(@D)/$(c).log 2>&1 || { tail -20 $$(@D)/$(c).log; exit 1; }
	@$$(call keep_if_changed,$(PNR_BUILD)/$(1)/views/$(1)_$(c).lib)
	@touch $$@
$(PNR_BUILD)/$(1)/views/$(1)_$(c).lib: $(PNR_BUILD)/$(1)/views/$(1)_$(c).lib.stamp ;
)

check-floorplan-$(1): $(PNR_BUILD)/$(1)/detail_place/$(1).odb
	@$(call pnr_env,$(1)) CHECK_CONFIG=$(or $(CHECK_CONFIG),$(CURDIR)/flow/config/$(1).tcl) \
	  $(PNR_VIEWER) -exit scripts/check_floorplan.tcl

# Constraints and taps on the placed design
early-placed-$(1): $(PNR_BUILD)/$(1)/detail_place/$(1).odb
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --early $(PNR_BUILD)/$(1)/detail_place/$(1).def \
	  --out build/signoff-early/$(1)

pnr-$(1): $(PNR_BUILD)/$(1)/report/metrics.txt runs/$(1)_placed.png
views-$(1): $(PNR_BUILD)/$(1)/views/$(1).lef $(foreach c,$(PNR_CORNERS),$(PNR_BUILD)/$(1)/views/$(1)_$(c).lib)
flow-$(1): pnr-$(1) route-$(1) views-$(1) check-floorplan-$(1)
.PHONY: pnr-$(1) views-$(1) check-floorplan-$(1) early-placed-$(1) flow-$(1)
endef

$(foreach l,$(PNR_LEVELS),$(eval $(call pnr_level,$(l))))

# CI DRIVER
# Synthesis takes 8 threads, so the partitions are synthesized one after the other
# before their layouts run side by side at PNR_THREADS each.
PNR_PARTITIONS := $(PNR_BLOCKS_palisade_tmu)

flow-partitions:
	$(MAKE) $(foreach p,$(PNR_PARTITIONS),synth-$(p))
	$(MAKE) -j 2 $(foreach p,$(PNR_PARTITIONS),flow-$(p))

# The top's synthesis finds the partition views when its makefile is read, so its
# steps run in a make started once the views exist.
flow-top: $(foreach p,$(PNR_PARTITIONS),views-$(p))
	$(MAKE) synth-palisade_tmu pnr-palisade_tmu check-floorplan-palisade_tmu route-palisade_tmu

# The tile's settings with three faults: the check must fail on exactly these.
BAD_FLOORPLAN_CONFIG := tests/cases/check_floorplan_bad_tile.tcl
BAD_FLOORPLAN_FAILS := settings/utilization settings/layers settings/chain_limit spares/unused
BAD_FLOORPLAN_LOG := $(PNR_BUILD)/tmu_tile/check_floorplan_bad.log
# The placed DEF with the first spare flop's output joined to its group's tie net
BAD_FLOORPLAN_DEF := $(PNR_BUILD)/tmu_tile/check_floorplan_bad.def

check-floorplan-bad: $(PNR_BUILD)/tmu_tile/detail_place/tmu_tile.odb
	@echo "tmu_tile: floorplan check on $(BAD_FLOORPLAN_CONFIG)"
	@sed -e '/^NETS/,/^END NETS/s/^\( *- spare_0_hi \)/\1( spare_0_2 QN ) /' $(PNR_BUILD)/tmu_tile/detail_place/tmu_tile.def > $(BAD_FLOORPLAN_DEF)
	@grep -q 'spare_0_hi ( spare_0_2 QN )' $(BAD_FLOORPLAN_DEF) || { echo "no spare net to edit in the DEF"; exit 1; }
	@if $(call pnr_env,tmu_tile) CHECK_CONFIG=$(CURDIR)/$(BAD_FLOORPLAN_CONFIG) CHECK_DEF=$(abspath $(BAD_FLOORPLAN_DEF)) \
	    $(PNR_VIEWER) -exit scripts/check_floorplan.tcl > $(BAD_FLOORPLAN_LOG) 2>&1; then \
	  echo "the check passed a faulty configuration"; exit 1; \
	fi
	@grep '^FAIL' $(BAD_FLOORPLAN_LOG)
	@for item in $(BAD_FLOORPLAN_FAILS); do \
	  grep -Eq "^FAIL +$$item " $(BAD_FLOORPLAN_LOG) || { echo "no FAIL on $$item"; exit 1; }; \
	done
	@test $$(grep -c '^FAIL' $(BAD_FLOORPLAN_LOG)) -eq $(words $(BAD_FLOORPLAN_FAILS)) || \
	  { echo "failures other than $(BAD_FLOORPLAN_FAILS)"; exit 1; }
	@echo "check-floorplan-bad: failed as expected"

.PHONY: flow-partitions flow-top check-floorplan-bad

.PHONY: FORCE
FORCE:
