# Not read by the Makefile now: release 1.2's top was built with this file at
# commit 5da1a44, where the Makefile includes it. The top is now laid out from the
# current RTL.
#
# BASE OF THE TOP
# Release 1.2 changes release 1.1's top by metal alone, so the top's layout is built
# from the netlist of 1.1's RTL. The files changed since then are read from the
# release commit and the rest are the current ones. The change stage then checks
# that the routed base is 1.1's to the byte (flow/changes/).
CHANGE_BASE_RELEASE := 1.1
CHANGE_BASE_COMMIT := 39df96ea53494222221729a8a26de199a18ee989
CHANGE_BASE_FILES := rtl/tmu_regs.sv
CHANGE_BASE_BUILD := build/palisade_tmu/synth_base
CHANGE_BASE_RTL := $(foreach f,$(RTL),$(if $(filter $(f),$(CHANGE_BASE_FILES)),$(CHANGE_BASE_BUILD)/$(f),$(f)))

$(CHANGE_BASE_BUILD)/rtl/%.sv: FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(CHANGE_BASE_COMMIT)^{commit} 2> /dev/null || \
	  { echo "$@: release commit $(CHANGE_BASE_COMMIT) is not in this clone"; exit 1; }
	@git show $(CHANGE_BASE_COMMIT):rtl/$*.sv > $@.new
	@$(call keep_if_changed,$@)

$(CHANGE_BASE_BUILD)/palisade_tmu.v: $(CHANGE_BASE_RTL) $(RTL_LIST) $(SYNTH_LIBS) constraints/palisade_tmu.sdc \
    tools/synth.tcl $(PARTITION_VIEWS)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHANGE_BASE_RTL) > $(@D)/sources.f
	@echo "palisade_tmu: synthesis of the release $(CHANGE_BASE_RELEASE) base"
	@/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(SYNTHESIZE) palisade_tmu $(@D)/sources.f "$(PARTITIONS)" "$(PARTITION_VIEWS)" $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

synth-palisade_tmu-base: $(CHANGE_BASE_BUILD)/palisade_tmu.v
.PHONY: synth-palisade_tmu-base

# REGISTER HELD AT RESET
# Copies of the final netlist without the change's register, its output held at
# the reset value of IRQ_ERR_EN (0, so QN is 1) and, for the failing case, at 1.
CHANGE_HELD_NETLIST := build/palisade_tmu/change_held/palisade_tmu.v
CHANGE_HELD_BAD_NETLIST := build/palisade_tmu/change_held/palisade_tmu_set.v
change_held = python3 scripts/hold_register.py --report $(ROUTE_BUILD)/palisade_tmu/change/change.rpt \
  --function irq_err_en_reg --pin QN --value $(1) $(ROUTE_BUILD)/palisade_tmu/final/palisade_tmu.v $(2)

$(CHANGE_HELD_NETLIST): $(ROUTE_BUILD)/palisade_tmu/final/palisade_tmu.v scripts/hold_register.py
	@mkdir -p $(@D)
	@$(call change_held,1,$@)

$(CHANGE_HELD_BAD_NETLIST): $(ROUTE_BUILD)/palisade_tmu/final/palisade_tmu.v scripts/hold_register.py
	@mkdir -p $(@D)
	@$(call change_held,0,$@)

# BASE LAYOUT
# The change stage writes the routed base as base.def. Its GDS is merged as the
# final one is, and must be release 1.1's to the byte, as the partitions' must.
CHANGE_BASE_DEF := $(ROUTE_BUILD)/palisade_tmu/change/base.def
CHANGE_BASE_GDS := $(ROUTE_BUILD)/palisade_tmu/change/base.gds
CHANGE_BASE_SHA256 := flow/changes/release_$(subst .,_,$(CHANGE_BASE_RELEASE)).sha256

$(CHANGE_BASE_GDS): $(ROUTE_BUILD)/palisade_tmu/change/palisade_tmu.odb scripts/merge_gds.py $(CHANGE_BASE_SHA256) \
    $(foreach b,$(PNR_BLOCKS_palisade_tmu),$(ROUTE_BUILD)/$(b)/final/$(b).gds)
	@echo "palisade_tmu: gds of the release $(CHANGE_BASE_RELEASE) base"
	@rm -f $@
	@$(ROUTE_GDS_MERGE) -zz -rd design=palisade_tmu -rd def_file=$(CHANGE_BASE_DEF) \
	  -rd lefs="$(call route_lefs,palisade_tmu)" -rd cells="$(call route_gds_cells,palisade_tmu)" \
	  -rd black_boxes="$(sort $(PNR_MACROS_palisade_tmu) $(foreach b,$(PNR_BLOCKS_palisade_tmu),$(PNR_MACROS_$(b))))" \
	  -rd layer_map=$(ROUTE_LAYER_MAP) -rd out=$(@D)/base.new.gds -r scripts/merge_gds.py \
	  > $(@D)/base_gds.log 2>&1 && test -s $(@D)/base.new.gds || { tail -20 $(@D)/base_gds.log; exit 1; }
	@grep ' palisade_tmu.gds$$' $(CHANGE_BASE_SHA256) | sed 's|  .*|  $(@D)/base.new.gds|' | sha256sum --quiet -c - || \
	  { echo "$@: the rebuilt base is not release $(CHANGE_BASE_RELEASE)'s GDS"; exit 1; }
	@mv $(@D)/base.new.gds $@
	@echo "palisade_tmu: base GDS is release $(CHANGE_BASE_RELEASE)'s"

change-base-gds: $(CHANGE_BASE_GDS)
.PHONY: change-base-gds

# Close-up picture of the change on the final top: the used spare cells, the
# nets on their pins with their wires, and the other cells on those nets.
runs/palisade_tmu_change.png: $(ROUTE_BUILD)/palisade_tmu/final/palisade_tmu.odb \
    $(ROUTE_BUILD)/palisade_tmu/change/change.rpt flow/picture_change.tcl
	@$(call pnr_env,palisade_tmu) PICTURE_DEF=$(abspath $(ROUTE_BUILD)/palisade_tmu/final/palisade_tmu.def) \
	  CHANGE_RPT=$(abspath $(ROUTE_BUILD)/palisade_tmu/change/change.rpt) PICTURE_MARGIN_UM=3 \
	  PICTURE_PNG=$(abspath $(ROUTE_BUILD)/palisade_tmu/final/change.png) PICTURE_RESOLUTION=0.02 \
	  QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -exit flow/picture_change.tcl \
	  > $(ROUTE_BUILD)/palisade_tmu/final/picture_change.log 2>&1 || \
	  { tail -20 $(ROUTE_BUILD)/palisade_tmu/final/picture_change.log; exit 1; }
	@$(PNR_IMAGE) $(ROUTE_BUILD)/palisade_tmu/final/change.png -resize '$(PNR_PICTURE_MAX)x>' -colors 64 \
	  -define png:exclude-chunks=date,time PNG8:$@

change-picture: runs/palisade_tmu_change.png
.PHONY: change-picture
