# Not read by the Makefile now: it checked release 1.2's change at commit 5da1a44,
# where the Makefile includes it.
#
# METAL-ONLY CHECK
# A changed top layout against its base. By default the base is the one that the
# change stage rebuilt and checked (flow/change.mk), and the partitions are held
# to the release's recorded hashes. BASE_BUILD names a build folder of another
# base and gives every base file; BASE_DEF, BASE_GDS and BASE_PARTITION_GDS may
# also be set one by one. The targets read the files as they are and never start
# a layout stage, so make change-base-gds first.
METAL_ONLY_BUILD := build/metal-only
METAL_ONLY_TOP := palisade_tmu
METAL_ONLY_PYTHON ?= $(or $(PYTHON_EXE),python3)

metal_only_file = $(if $(1),$(1)/$(2)/final/$(2).$(3))
BASE_DEF ?= $(if $(BASE_BUILD),$(call metal_only_file,$(BASE_BUILD),$(METAL_ONLY_TOP),def),$(CHANGE_BASE_DEF))
BASE_GDS ?= $(if $(BASE_BUILD),$(call metal_only_file,$(BASE_BUILD),$(METAL_ONLY_TOP),gds),$(CHANGE_BASE_GDS))
BASE_PARTITION_GDS ?= $(foreach p,$(PARTITIONS),$(call metal_only_file,$(BASE_BUILD),$(p),gds))
NEW_DEF ?= $(call metal_only_file,$(ROUTE_BUILD),$(METAL_ONLY_TOP),def)
NEW_GDS ?= $(call metal_only_file,$(ROUTE_BUILD),$(METAL_ONLY_TOP),gds)
NEW_PARTITION_GDS ?= $(foreach p,$(PARTITIONS),$(call metal_only_file,$(ROUTE_BUILD),$(p),gds))

metal_only_need = @test -n "$(strip $($(1)))" || { echo "$@: $(1) is not set (give BASE_BUILD or $(1))"; exit 1; }

# CONNECTIVITY AND PLACEMENT
metal-only-def:
	$(call metal_only_need,BASE_DEF)
	$(call metal_only_need,NEW_DEF)
	@mkdir -p $(METAL_ONLY_BUILD)
	@echo "$(METAL_ONLY_TOP): metal-only DEF compare"
	@/usr/bin/time -f "wall %e s, peak %M kB" -o $(METAL_ONLY_BUILD)/def_time.txt \
	  python3 scripts/compare_metal_only.py $(BASE_DEF) $(NEW_DEF) > $(METAL_ONLY_BUILD)/def.log; \
	status=$$?; grep -E '^(FAIL|ERROR|result|instances|nets whose|nets rerouted)' $(METAL_ONLY_BUILD)/def.log | head -40; exit $$status

# LAYERS
metal-only-gds:
	$(call metal_only_need,BASE_GDS)
	$(call metal_only_need,NEW_GDS)
	@mkdir -p $(METAL_ONLY_BUILD)
	@echo "$(METAL_ONLY_TOP): metal-only GDS compare"
	@/usr/bin/time -f "wall %e s, peak %M kB" -o $(METAL_ONLY_BUILD)/gds_time.txt \
	  $(METAL_ONLY_PYTHON) scripts/compare_gds_layers.py $(BASE_GDS) $(NEW_GDS) > $(METAL_ONLY_BUILD)/gds.log; \
	status=$$?; grep -E '^(FAIL|ERROR|result|routing layers|base layers|compared)' $(METAL_ONLY_BUILD)/gds.log; exit $$status

# The partitions are not touched by a change of the top, so their GDS must keep every byte.
metal-only-partitions:
ifeq ($(strip $(BASE_PARTITION_GDS)),)
	@for gds in $(NEW_PARTITION_GDS); do \
	  grep " $$(basename $$gds)$$" $(CHANGE_BASE_SHA256) | sed "s|  .*|  $$gds|" | sha256sum -c - || exit 1; \
	done
	@echo "the partitions' GDS are release $(CHANGE_BASE_RELEASE)'s ($(CHANGE_BASE_SHA256))"
else
	@test $(words $(BASE_PARTITION_GDS)) -eq $(words $(NEW_PARTITION_GDS)) || \
	  { echo "$@: BASE_PARTITION_GDS and NEW_PARTITION_GDS differ in length"; exit 1; }
	@for pair in $(join $(addsuffix :,$(BASE_PARTITION_GDS)),$(NEW_PARTITION_GDS)); do \
	  cmp $${pair%%:*} $${pair#*:} || exit 1; \
	  echo "$${pair#*:}: same bytes as $${pair%%:*}"; \
	done
endif

metal-only: metal-only-def metal-only-gds metal-only-partitions
.PHONY: metal-only metal-only-def metal-only-gds metal-only-partitions

# BAD CASES
# The base DEF with its first placed logic cell moved one site to the right. The
# compare must fail on exactly that instance; a parse error does not count.
define METAL_ONLY_MOVE
import sys
base, copy, record = sys.argv[1:]
site = None
moved = None
section = False
with open(base) as source, open(copy, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["ROW"] and site is None:
            site = int(words[words.index("STEP") + 1])
        elif words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section and moved is None and "PLACED" in words and not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
            at = words.index("PLACED")
            words[at + 2] = str(int(words[at + 2]) + site)
            moved = words[1]
            line = "    " + " ".join(words) + "\n"
        target.write(line)
if moved is None:
    sys.exit("no placed logic cell to move")
with open(record, "w") as stream:
    stream.write(moved + "\n")
endef
export METAL_ONLY_MOVE

metal-only-bad:
	$(call metal_only_need,BASE_DEF)
	@mkdir -p $(METAL_ONLY_BUILD)
	@echo "$(METAL_ONLY_TOP): metal-only DEF compare on a moved instance"
	@python3 -c "$$METAL_ONLY_MOVE" $(BASE_DEF) $(METAL_ONLY_BUILD)/moved.def $(METAL_ONLY_BUILD)/moved.txt
	@python3 scripts/compare_metal_only.py $(BASE_DEF) $(METAL_ONLY_BUILD)/moved.def > $(METAL_ONLY_BUILD)/moved.log; \
	status=$$?; grep -E '^(FAIL|ERROR|result)' $(METAL_ONLY_BUILD)/moved.log; \
	test $$status -eq 1 || { echo "the compare gave status $$status on a moved instance"; exit 1; }
	@grep -qF -- "FAIL instance $$(cat $(METAL_ONLY_BUILD)/moved.txt):" $(METAL_ONLY_BUILD)/moved.log || \
	  { echo "the compare did not name $$(cat $(METAL_ONLY_BUILD)/moved.txt)"; exit 1; }
	@echo "caught the move of $$(cat $(METAL_ONLY_BUILD)/moved.txt)"

# The base GDS with one gate shape added to a standard cell that the top places,
# one level or more below the top cell. The compare must fail on the gate layer.
METAL_ONLY_BAD_LAYER := 7/0

define METAL_ONLY_GATE
import sys
import klayout.db as db
base, copy, layer = sys.argv[1:]
layout = db.Layout()
layout.read(base)
number, datatype = map(int, layer.split("/"))
index = layout.find_layer(number, datatype)
cell = next(cell for cell in layout.each_cell()
            if cell.child_cells() == 0 and cell.parent_cells() and not cell.bbox(index).empty())
box = cell.bbox(index)
cell.shapes(index).insert(db.Box(box.left, box.bottom, box.left + 40, box.bottom + 40))
layout.write(copy)
print(f"gate shape added to {cell.name}")
endef
export METAL_ONLY_GATE

metal-only-bad-gds:
	$(call metal_only_need,BASE_GDS)
	@mkdir -p $(METAL_ONLY_BUILD)
	@echo "$(METAL_ONLY_TOP): metal-only GDS compare on an added gate shape"
	@$(METAL_ONLY_PYTHON) -c "$$METAL_ONLY_GATE" $(BASE_GDS) $(METAL_ONLY_BUILD)/gate.gds $(METAL_ONLY_BAD_LAYER)
	@$(METAL_ONLY_PYTHON) scripts/compare_gds_layers.py $(BASE_GDS) $(METAL_ONLY_BUILD)/gate.gds > $(METAL_ONLY_BUILD)/gate.log; \
	status=$$?; grep -E '^(FAIL|ERROR|result)' $(METAL_ONLY_BUILD)/gate.log; \
	test $$status -eq 1 || { echo "the compare gave status $$status on an added gate shape"; exit 1; }
	@grep -qx "FAIL base layer $(METAL_ONLY_BAD_LAYER) .*" $(METAL_ONLY_BUILD)/gate.log || \
	  { echo "the compare did not name layer $(METAL_ONLY_BAD_LAYER)"; exit 1; }

.PHONY: metal-only-bad metal-only-bad-gds
