# ROUTING FLOW
# Clock tree to GDS, on a placed database from the placement flow. ROUTE_BUILD lets
# these stages run beside a placement that is being redone; ROUTE_PLACED_LEVEL names
# another placed database.
ROUTE_BUILD ?= build
ROUTE_STAGES := cts global_route detail_route fill eco eco2 final
ROUTE_FINAL_FROM ?= eco2

# A level may add stages of its own (ROUTE_STAGES_LEVEL) and take a stage's input
# from another one (ROUTE_BEFORE_STAGE_LEVEL). No level does so now.
ROUTE_GDS_MERGE ?= klayout

route_placed = $(or $(ROUTE_PLACED_$(1)),$(ROUTE_BUILD)/$(1)/detail_place/$(1).odb)
route_product = $(ROUTE_BUILD)/$(1)/$(2)/$(1).odb

# STAGE ORDER
ROUTE_BEFORE_global_route := cts
ROUTE_BEFORE_detail_route := global_route
ROUTE_BEFORE_fill := detail_route
ROUTE_BEFORE_eco := fill
ROUTE_BEFORE_eco2 := eco
ROUTE_SOURCES_eco2 := flow/eco.tcl
ROUTE_SOURCES_palisade_tmu := flow/collar.tcl
ROUTE_BEFORE_final = $(ROUTE_FINAL_FROM)
route_before = $(or $(ROUTE_BEFORE_$(2)_$(1)),$(ROUTE_BEFORE_$(2)))
route_input = $(if $(filter cts,$(2)),$(call route_placed,$(1)),$(call route_product,$(1),$(call route_before,$(1),$(2))))

route_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PNR_PLATFORM) FLOW_DIR=$(CURDIR)/flow \
  RESULTS_DIR=$(CURDIR)/$(ROUTE_BUILD)/$(1) BUILD_ROOT=$(CURDIR)/$(ROUTE_BUILD) NUM_CORES=$(PNR_THREADS) \
  CORNER=slow ASAP7_USE_VT="$(PNR_VT)" MACROS="$(PNR_MACROS_$(1))" BLOCKS="$(PNR_BLOCKS_$(1))" \
  SDC_FILE=$(abspath $(call pnr_sdc,$(1))) TECH_LEF=$(abspath $(PNR_TECH_LEF)) STAGE_INPUT=$(abspath $(call route_input,$(1),$(2))) \
  PLACED_DB=$(abspath $(call route_placed,$(1)))

# The top's tree reads the partitions' clock latency from their final figures.
# Its repairs hold the partitions' pins to their port budgets.
route_block_inputs = $(call pnr_views,$(1)) \
  $(if $(filter cts,$(2)),flow/partition_clocks.tcl) \
  $(if $(PNR_BLOCKS_$(1)),flow/partition_budgets.tcl \
    $(foreach b,$(PNR_BLOCKS_$(1)),signoff/$(b).toml $(ROUTE_BUILD)/$(b)/final/metrics.txt))

define route_stage
$(ROUTE_BUILD)/$(1)/$(2)/inputs.sha: $(call route_input,$(1),$(2)) $(call pnr_sdc,$(1)) \
    flow/common.tcl flow/route_common.tcl flow/config/$(1).tcl flow/$(2).tcl $(ROUTE_SOURCES_$(2)) $(ROUTE_SOURCES_$(1)) \
    $(call route_block_inputs,$(1),$(2)) $(PNR_TECH_LEF) FORCE
	$$(call pnr_hash,$(PNR_VT) $(PNR_MACROS_$(1)) $(PNR_BLOCKS_$(1)) $(if $(filter final,$(2)),$(call route_before,$(1),$(2))))

$(call route_product,$(1),$(2)): $(ROUTE_BUILD)/$(1)/$(2)/inputs.sha
	@echo "$(1): $(2)"
	@$(call route_env,$(1),$(2)) /usr/bin/time -f "wall %e s, peak %M kB" -o $$(@D)/time.txt \
	  $(PNR) -exit flow/$(2).tcl > $$(@D)/$(2).log 2>&1 || { tail -20 $$(@D)/$(2).log; exit 1; }
	@touch $$@

route-$(1)-$(2): $(call route_product,$(1),$(2))
.PHONY: route-$(1)-$(2)
endef

# GDS
# The merge reads the final DEF with the kit's LEFs and puts the cells' and SRAMs'
# own layouts in place of their abstracts.
# At the top the partitions' own GDS take the place of their abstracts. The reader
# finds LEFs from the DEF's folder, so every path is absolute.
route_gds_cells = $(foreach vt,$(PNR_VT),$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) \
  $(foreach b,$(PNR_BLOCKS_$(1)),$(abspath $(ROUTE_BUILD)/$(b)/final/$(b).gds))
route_lefs = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(PNR_VT),$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach m,$(PNR_MACROS_$(1)),$(PNR_PLATFORM)/lef/$(m).lef) \
  $(foreach b,$(PNR_BLOCKS_$(1)),$(abspath $(ROUTE_BUILD)/$(b)/views/$(b).lef))

define route_level
$(foreach s,$(ROUTE_STAGES) $(ROUTE_STAGES_$(1)),$(eval $(call route_stage,$(1),$(s))))

$(ROUTE_BUILD)/$(1)/final/$(1).gds: $(ROUTE_BUILD)/$(1)/final/$(1).odb scripts/merge_gds.py \
    $(foreach b,$(PNR_BLOCKS_$(1)),$(ROUTE_BUILD)/$(b)/final/$(b).gds)
	@echo "$(1): gds"
	@/usr/bin/time -f "wall %e s, peak %M kB" -o $(ROUTE_BUILD)/$(1)/final/gds_time.txt \
	  $(ROUTE_GDS_MERGE) -zz -rd design=$(1) -rd def_file=$(ROUTE_BUILD)/$(1)/final/$(1).def \
	  -rd lefs="$(call route_lefs,$(1))" -rd cells="$(call route_gds_cells,$(1))" \
	  -rd black_boxes="$(sort $(PNR_MACROS_$(1)) $(foreach b,$(PNR_BLOCKS_$(1)),$(PNR_MACROS_$(b))))" \
	  -rd layer_map=$(ROUTE_LAYER_MAP) -rd out=$$@ -r scripts/merge_gds.py \
	  > $(ROUTE_BUILD)/$(1)/final/gds.log 2>&1 && test -s $$@ || { tail -20 $(ROUTE_BUILD)/$(1)/final/gds.log; exit 1; }

route-$(1)-gds: $(ROUTE_BUILD)/$(1)/final/$(1).gds

# Picture of the routed level, signal wires included
runs/$(1)_routed.png: $(ROUTE_BUILD)/$(1)/final/$(1).odb flow/picture.tcl
	@$(call pnr_env,$(1)) PICTURE_DEF=$(abspath $(ROUTE_BUILD)/$(1)/final/$(1).def) \
	  PICTURE_PNG=$(abspath $(ROUTE_BUILD)/$(1)/final/routed.png) PICTURE_RESOLUTION=$(PNR_PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -exit flow/picture.tcl > $(ROUTE_BUILD)/$(1)/final/picture.log 2>&1
	@$(PNR_IMAGE) $(ROUTE_BUILD)/$(1)/final/routed.png -resize '$(PNR_PICTURE_MAX)x>' -colors 64 -define png:exclude-chunks=date,time PNG8:$$@

route-$(1): route-$(1)-gds runs/$(1)_routed.png
.PHONY: route-$(1) route-$(1)-gds
endef

ROUTE_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap

$(foreach l,$(PNR_LEVELS),$(eval $(call route_level,$(l))))
