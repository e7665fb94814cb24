# COLLAR CHECK
# Every functional SRAM input of each level's final netlist against the collar rule
# in tests/collar/README.rst. The top reads the partitions as black boxes, with
# the pins of their slow views.
COLLAR_BUILD ?= build/collar
COLLAR_LEVELS := tmu_tile tmu_norm palisade_tmu
COLLAR_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
COLLAR_KIT_LIBS := $(filter-out %SRAM_SS_nldm_211120.lib.gz %SRAM_SS_nldm_220122.lib.gz %SRAM_SS_nldm_220123.lib, \
  $(wildcard $(COLLAR_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*))

COLLAR_SRAMS_tmu_tile := fakeram7_64x256
COLLAR_SRAMS_tmu_norm := fakeram7_64x256
COLLAR_SRAMS_palisade_tmu := fakeram_256x64
COLLAR_BOXES_palisade_tmu := tmu_tile tmu_norm

collar_options = $(addprefix --liberty ,$(COLLAR_KIT_LIBS) $(foreach s,$(COLLAR_SRAMS_$(1)),$(COLLAR_LIB_DIR)/$(s).lib) \
  $(foreach b,$(COLLAR_BOXES_$(1)),build/$(b)/views/$(b)_slow.lib)) $(addprefix --box ,$(COLLAR_BOXES_$(1)))

define collar_level
check-collar-$(1):
	@tests/collar/run.sh $(1) $(COLLAR_BUILD)/$(1) build/$(1)/final/$(1).v $$(call collar_options,$(1))

.PHONY: check-collar-$(1)
endef

$(foreach level,$(COLLAR_LEVELS),$(eval $(call collar_level,$(level))))

# Every level runs, and the target fails if any of them did.
check-collar:
	@status=0; for level in $(COLLAR_LEVELS); do $(MAKE) --no-print-directory check-collar-$$level || status=1; done; exit $$status

# FAILING CASES
# Each case edits the tile netlist and passes only if the check fails on the cell that it plants.
COLLAR_CASES := $(sort $(wildcard tests/cases/collar_*.edit))

check-collar-bad:
	@[ -n "$(COLLAR_CASES)" ] || { echo "no collar cases in tests/cases"; exit 1; }
	@for case in $(COLLAR_CASES); do \
	  tests/collar/run.sh --case $$case tmu_tile $(COLLAR_BUILD)/bad/$$(basename $$case .edit) \
	    build/tmu_tile/final/tmu_tile.v $(call collar_options,tmu_tile) || exit 1; \
	done

.PHONY: check-collar check-collar-bad
