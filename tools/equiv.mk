# EQUIVALENCE CHECKS
REFERENCE := gatesyn ref
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200
EQUIV_MEMORY ?= 16

EQUIV_CLOCKS_tmu_tile := clk
EQUIV_CLOCKS_tmu_norm := clk
EQUIV_CLOCKS_palisade_tmu := clk pclk
EQUIV_BOXES_palisade_tmu := tmu_tile tmu_norm
EQUIV_CHECKS := synth placed final
EQUIV_LEVEL_CHECKS := synth placed

# A level may add checks of its own (EQUIV_CHECKS_LEVEL), and a check may take
# another reference (EQUIV_REF_LEVEL_CHECK, ref_base: the RTL that CHANGE_BASE_RTL
# lists), stages, netlist or register names. No level does so now.

# The top reads the partition views that its synthesis read. Its stages then hold the
# partitions as library cells, and the checker drops every stage whose cells it cannot
# find, so a partition with a view is given to the checker as that view and not as a
# black box. Without the stages the top's search ran blind and did not end.
EQUIV_VIEWS_palisade_tmu ?= $(PARTITION_VIEWS)

# EQUIV_WORK moves the references and the runs, for instance beside a build in progress.
EQUIV_WORK ?= build

# The checker refuses a path through a symbolic link, and build/ is one, so every
# path that it reads is written out from the real folder.
EQUIV_ROOT := $(shell readlink -f build)
equiv_real = $(patsubst build/%,$(EQUIV_ROOT)/%,$(1))
equiv_dir = $(EQUIV_WORK)/$(1)/equiv/$(2)

# INPUTS
# EQUIV_NETLIST_LEVEL_CHECK puts another netlist in its place, and EQUIV_STAGES_LEVEL
# the stages of the synthesis that it came from.
equiv_default_synth = build/$(1)/synth/$(1).v
equiv_default_placed = $(call equiv_dir,$(1),placed)/$(1).v
equiv_default_final = $(or $(ROUTE_BUILD),build)/$(1)/final/$(1).v
equiv_netlist = $(or $(EQUIV_NETLIST_$(1)_$(2)),$(call equiv_default_$(2),$(1)))
equiv_stages = $(or $(EQUIV_STAGES_$(1)_$(2)),$(EQUIV_STAGES_$(1)),build/$(1)/synth/stages)
equiv_ref = $(call equiv_dir,$(1),$(or $(EQUIV_REF_$(1)_$(2)),ref))

equiv_viewed = $(patsubst %_slow.lib,%,$(notdir $(EQUIV_VIEWS_$(1))))
equiv_boxes = $(filter-out $(call equiv_viewed,$(1)),$(EQUIV_BOXES_$(1)))
equiv_libs = $(call equiv_real,$(SYNTH_LIBS) $(EQUIV_VIEWS_$(1)))
equiv_control_rule = $(if $(word 2,$(EQUIV_CLOCKS_$(1))),off,on)
equiv_settings = $(EQUIV_CLOCKS_$(1)) $(EQUIV_THREADS) $(EQUIV_WALL) $(EQUIV_MEMORY) $(call equiv_stages,$(1),$(2))
comma := ,
space := $(subst ,, )
equiv_quoted = $(subst $(space),$(comma),$(foreach item,$(1),'$(item)'))

# REFERENCE
# Scan outputs are tied in the RTL and driven by the chains in the layout, so they
# are taken off both sides. $(2) names the folder and $(3) the sources.
define equiv_reference
$(call equiv_dir,$(1),$(2))/$(1).v: $(3) $(RTL_LIST) $(SYNTH_LIBS) $(EQUIV_VIEWS_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	@echo "$(1): reference$(if $(filter-out ref,$(2)), of the release $(CHANGE_BASE_RELEASE) base)"
	@$(REFERENCE) --top $(1) $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --blackbox ,$(call equiv_boxes,$(1))) --remove-port scan_out --ignore-assertions \
	  --findings $(call equiv_real,$(call equiv_dir,$(1),$(2)))/findings.txt \
	  -o $(call equiv_real,$(call equiv_dir,$(1),$(2)))/$(1).v $(3) \
	  > $$(@D)/reference.log 2>&1 || { tail -20 $$(@D)/reference.log; exit 1; }
endef

# PLACED NETLIST
# The last stage of the placement flow; a later one can be named here.
EQUIV_PLACED_STAGE ?= detail_place

define equiv_placed
$(call equiv_dir,$(1),placed)/$(1).v: build/$(1)/$(EQUIV_PLACED_STAGE)/$(1).odb flow/netlist.tcl
	@mkdir -p $$(@D)
	@echo "$(1): placed netlist"
	@$(call pnr_env,$(1)) NETLIST_STAGE=$(EQUIV_PLACED_STAGE) \
	  NETLIST_OUT=$(call equiv_real,$(call equiv_dir,$(1),placed))/$(1).v \
	  $(PNR) -exit flow/netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }
endef

# JOB
# $(1) level, $(2) run folder, $(3) netlist, $(4) check. The checker reads its inputs
# from one folder below the one it runs in.
define equiv_job
	@rm -rf $(2)/in
	@mkdir -p $(2)/in
	@cp $(call equiv_ref,$(1),$(4))/$(1).v $(2)/in/ref.v
	@cp $(call equiv_ref,$(1),$(4))/$(1).v.boxes $(2)/in/ref.v.boxes
	@python3 scripts/drop_ports.py --top $(1) --port scan_out $(3) $(2)/in/net.v
	$(if $(EQUIV_NAMES_$(1)_$(4)),@python3 scripts/name_registers.py --report $(EQUIV_NAMES_$(1)_$(4)) \
	  --registers build/$(1)/synth/$(1).registers.tsv $(2)/in/net.v $(2)/in/named.v && mv $(2)/in/named.v $(2)/in/net.v)
	@sed -e "s|@TOP@|$(1)|g" \
	  -e "s|@LIBERTY@|$(call equiv_quoted,$(call equiv_libs,$(1)))|" \
	  -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS_$(1)))|" \
	  -e "s|@CONTROL_RULE@|$(call equiv_control_rule,$(1))|" \
	  -e "s|@STAGES@|$(call equiv_real,$(call equiv_stages,$(1),$(4)))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@MEMORY@|$(EQUIV_MEMORY)|" \
	  tools/equiv/job.tmpl > $(2)/job.yaml
endef

# RUN
# $(1) run folder. Only exit 0 passes: 1 is a difference, 2 an undecided run, and the
# rest a refused job. A stage that the checker could not read is named, because the
# search goes on without it and may not end.
define equiv_run
	@cd $(call equiv_real,$(1)) && /usr/bin/time -f "wall %e s, peak %M kB" -o time.txt \
	  $(PROVE) job.yaml > run.log 2>&1; echo $$$$? > $(call equiv_real,$(1))/status
	@sed -n 's/.*Verdict: /  /p' $(1)/run.log; sed -e "/^Command exited/d" -e "s/^/  /" $(1)/time.txt
	@grep -m 1 'ladder left out' $(1)/run.log | cut -c 1-240 | sed 's/^/  hints: /' || true
endef

# CHECK
# The run is redone when the content of an input or a setting changes.
define equiv_check
$(call equiv_dir,$(1),$(2))/inputs.sha: $(call equiv_netlist,$(1),$(2)) $(call equiv_ref,$(1),$(2))/$(1).v \
    $(EQUIV_VIEWS_$(1)) tools/equiv/job.tmpl scripts/drop_ports.py \
    $(if $(EQUIV_NAMES_$(1)_$(2)),$(EQUIV_NAMES_$(1)_$(2)) scripts/name_registers.py build/$(1)/synth/$(1).registers.tsv) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo "$(call equiv_settings,$(1),$(2))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call equiv_dir,$(1),$(2))/proved: $(call equiv_dir,$(1),$(2))/inputs.sha
	@rm -f $$@
	$(call equiv_job,$(1),$(call equiv_dir,$(1),$(2)),$(call equiv_netlist,$(1),$(2)),$(2))
	@echo "$(1): $(2) netlist against $(if $(EQUIV_REF_$(1)_$(2)),the release $(CHANGE_BASE_RELEASE) RTL,RTL)"
	$(call equiv_run,$(call equiv_dir,$(1),$(2)))
	@status=$$$$(cat $$(@D)/status); if [ "$$$$status" != 0 ]; then \
	  echo "$(1): $(2) netlist not proved (exit $$$$status, $$(@D)/run.log)"; exit 1; fi
	@touch $$@

equiv-$(1)-$(2): $(call equiv_dir,$(1),$(2))/proved
.PHONY: equiv-$(1)-$(2)
endef

# BAD CASE
# A copy of the netlist with the port buffer or inverter of one output swapped for the
# other must end as a difference (exit 1); a refused or undecided run fails the target.
EQUIV_BAD_FROM ?= final
EQUIV_BAD_PORT_tmu_tile ?= res_data[0]
EQUIV_BAD_PORT_tmu_norm ?= out_data[0]
EQUIV_BAD_PORT_palisade_tmu ?= dma_out_data[0]

define equiv_bad
equiv-$(1)-bad: $(call equiv_netlist,$(1),$(EQUIV_BAD_FROM)) $(call equiv_dir,$(1),ref)/$(1).v \
    $(EQUIV_VIEWS_$(1)) tools/equiv/job.tmpl scripts/drop_ports.py scripts/change_gate.py
	@mkdir -p $(call equiv_dir,$(1),bad)
	@echo "$(1): $(EQUIV_BAD_FROM) netlist with one gate changed"
	@python3 scripts/change_gate.py --port '$(EQUIV_BAD_PORT_$(1))' $$< $(call equiv_dir,$(1),bad)/changed.v \
	  | sed 's/^/  /'
	$(call equiv_job,$(1),$(call equiv_dir,$(1),bad),$(call equiv_dir,$(1),bad)/changed.v,$(EQUIV_BAD_FROM))
	$(call equiv_run,$(call equiv_dir,$(1),bad))
	@status=$$$$(cat $(call equiv_dir,$(1),bad)/status); if [ "$$$$status" != 1 ]; then \
	  echo "$(1): the changed netlist did not end as a difference (exit $$$$status)"; exit 1; fi
	@echo "equiv-$(1)-bad: failed as expected"
.PHONY: equiv-$(1)-bad
endef

define equiv_level
$(eval $(call equiv_reference,$(1),ref,$(RTL)))
$(if $(filter ref_base,$(foreach check,$(EQUIV_CHECKS) $(EQUIV_CHECKS_$(1)),$(EQUIV_REF_$(1)_$(check)))),\
  $(eval $(call equiv_reference,$(1),ref_base,$(CHANGE_BASE_RTL))))
$(eval $(call equiv_placed,$(1)))
$(foreach check,$(EQUIV_CHECKS) $(EQUIV_CHECKS_$(1)),$(eval $(call equiv_check,$(1),$(check))))
$(eval $(call equiv_bad,$(1)))

equiv-$(1): $(foreach check,$(EQUIV_LEVEL_CHECKS),equiv-$(1)-$(check))
.PHONY: equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# One check at a time, because each takes all of its threads.
equiv: $(foreach level,$(LEVELS),equiv-$(level))
equiv-final: $(foreach level,$(LEVELS),equiv-$(level)-final $(addprefix equiv-$(level)-,$(EQUIV_CHECKS_$(level))))
.PHONY: equiv equiv-final FORCE
.NOTPARALLEL: equiv equiv-final $(foreach level,$(LEVELS),equiv-$(level))
FORCE:
