# SCAN REACH
# Every flop of each level's final netlist with its chain and position, or the
# reason that it is on none (tests/scan_reach/off_chain.txt). The chains are traced
# in the netlist and compared with the stitch stage's report. The top is traced
# through the partitions' netlists, and lists its own flops only.
REACH_BUILD ?= build/scan_reach
REACH_LEVELS := tmu_tile tmu_norm palisade_tmu
REACH_REASONS := tests/scan_reach/off_chain.txt
REACH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REACH_LIBS := $(filter-out %SRAM_SS_nldm_211120.lib.gz %SRAM_SS_nldm_220122.lib.gz %SRAM_SS_nldm_220123.lib, \
  $(wildcard $(REACH_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
  $(REACH_LIB_DIR)/fakeram7_64x256.lib $(REACH_LIB_DIR)/fakeram_256x64.lib
REACH_PARTS_palisade_tmu := tmu_tile tmu_norm

reach_netlists = $(foreach level,$(1) $(REACH_PARTS_$(1)),build/$(level)/final/$(level).v)
reach_options = $(addprefix --liberty ,$(REACH_LIBS)) --reasons $(REACH_REASONS) \
  --report build/$(1)/final/chains.rpt

define reach_level
scan-reach-$(1):
	@tests/scan_reach/run.sh $(1) $(REACH_BUILD)/$(1).csv $$(call reach_netlists,$(1)) $$(call reach_options,$(1))

.PHONY: scan-reach-$(1)
endef

$(foreach level,$(REACH_LEVELS),$(eval $(call reach_level,$(level))))

# Every level runs, and the target fails if any of them did.
scan-reach:
	@status=0; for level in $(REACH_LEVELS); do $(MAKE) --no-print-directory scan-reach-$$level || status=1; done; exit $$status

# FAILING CASES
# Each case edits the tile netlist and passes only if the list fails on the flop that it names.
REACH_CASES := $(sort $(wildcard tests/cases/reach_*.edit))

scan-reach-bad:
	@[ -n "$(REACH_CASES)" ] || { echo "no scan reach cases in tests/cases"; exit 1; }
	@for case in $(REACH_CASES); do \
	  tests/scan_reach/run.sh --case $$case tmu_tile $(REACH_BUILD)/bad/$$(basename $$case .edit)/tmu_tile.csv \
	    $(call reach_netlists,tmu_tile) $(call reach_options,tmu_tile) || exit 1; \
	done

.PHONY: scan-reach scan-reach-bad
