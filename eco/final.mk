# Final revision: the relaxed-ordering and ID-based-ordering pass rules, kept as
# a patch on the frozen base and applied to a copy of the sources. Included by
# the top Makefile from the project root.

FINAL_DIR ?= build/final
FINAL_PATCH := eco/final.patch
FINAL_SOURCES := rtl tb designs model tests doc

# The copy is remade only when the patch or a source file changes in content.
# The stamp holds a checksum of both and is written last, so a failed patch
# leaves no stamp behind.
final_checksum = { sha256sum $(FINAL_PATCH); \
  find $(FINAL_SOURCES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 | sort -z | xargs -0 sha256sum; } \
  | sha256sum | cut -d ' ' -f 1

final-rtl:
	@sum=$$($(final_checksum)); \
	if [ -f $(FINAL_DIR)/.checksum ] && [ "$$(cat $(FINAL_DIR)/.checksum)" = "$$sum" ]; then \
	  echo "$(FINAL_DIR) is up to date"; \
	  exit 0; \
	fi; \
	rm -rf $(FINAL_DIR); \
	mkdir -p $(FINAL_DIR); \
	cp -R $(FINAL_SOURCES) $(FINAL_DIR)/; \
	find $(FINAL_DIR) -name __pycache__ -prune -exec rm -rf {} +; \
	if ! patch -p1 -d $(FINAL_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(FINAL_PATCH); then \
	  echo "$(FINAL_PATCH) does not apply cleanly"; \
	  rm -rf $(FINAL_DIR); \
	  exit 1; \
	fi; \
	sed -i -E 's#"(rtl|tb|tests|doc|model)/#"$(FINAL_DIR)/\1/#g' $(FINAL_DIR)/designs/*.json; \
	echo "$$sum" > $(FINAL_DIR)/.checksum; \
	echo "$(FINAL_DIR): final revision"

# the design descriptions name the copy's files from the project root
final_top_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FINAL_DIR)/designs/pta_top.json"))["files"]))')

final-lint: final-rtl
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module pta_top $(final_top_rtl) $(SIM_MODELS)

.PHONY: final-rtl final-lint

# The final revision's adapter through routing in the base floorplan, and its
# routed outline (die, pins, SRAM places, rows, power grid) compared with the
# base adapter's.
FINAL_FLOW_BUILD ?= build/flow-final
final-route: final-rtl
	$(MAKE) route-pta_adapter RTL_ROOT=$(FINAL_DIR)/rtl FLOW_BUILD=$(FINAL_FLOW_BUILD) FLOW_VARIANT=final

final-outline: final-route
	$(MAKE) route-pta_adapter
	$(PYTHON) scripts/compare_outline.py --level pta_adapter \
	  $(FLOW_BUILD)/pta_adapter/results/asap7/pta_adapter/base/6_final.def \
	  $(FINAL_FLOW_BUILD)/pta_adapter/results/asap7/pta_adapter/final/6_final.def

# Every level's routed outline against the base's, on the DEFs that the flows
# left. It routes nothing, and a level whose final DEF is missing fails.
OUTLINE_LEVELS := pta_adapter pta_hub pta_top
final-outline-all:
	@status=0; \
	for level in $(OUTLINE_LEVELS); do \
	  $(PYTHON) scripts/compare_outline.py --level $$level \
	    $(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.def \
	    $(FINAL_FLOW_BUILD)/$$level/results/asap7/$$level/final/6_final.def || status=1; \
	done; \
	exit $$status

# The final revision's adapter, laid out again with its views for the top.
# Its netlist is built first on its own, since the hub's floorplan reads it
# too and the two layouts can run side by side.
final-adapter-synth: final-rtl
	$(MAKE) synth-pta_adapter RTL_ROOT=$(FINAL_DIR)/rtl FLOW_BUILD=$(FINAL_FLOW_BUILD) FLOW_VARIANT=final

final-adapter: final-adapter-synth
	$(MAKE) abstract-pta_adapter RTL_ROOT=$(FINAL_DIR)/rtl FLOW_BUILD=$(FINAL_FLOW_BUILD) FLOW_VARIANT=final

# The hub is the same design in both revisions. Built from the patched copy,
# its netlist and its routed netlist must equal the base hub's.
final-hub: final-hub-layout
	$(MAKE) route-pta_hub
	cmp $(FLOW_BUILD)/pta_hub/synth/synth.v $(FINAL_FLOW_BUILD)/pta_hub/synth/synth.v
	cmp $(FLOW_BUILD)/pta_hub/results/asap7/pta_hub/base/6_final.v \
	  $(FINAL_FLOW_BUILD)/pta_hub/results/asap7/pta_hub/final/6_final.v
	@echo "pta_hub: the final revision's netlists equal the base's"

final-hub-layout: final-adapter-synth
	$(MAKE) abstract-pta_hub RTL_ROOT=$(FINAL_DIR)/rtl FLOW_BUILD=$(FINAL_FLOW_BUILD) FLOW_VARIANT=final

# The final top is the base top's routed database with the final adapters'
# views and layouts and the base hub's. An ECO stage on that database, before
# fill, writes it as the start of the final top's [frozen] check and adds
# buffers where a net comes near a limit of the final adapters' pins. Fill,
# the final report and the GDS merge follow. Netlist, placement and routes
# are otherwise the base top's.
FINAL_TOP := $(FINAL_FLOW_BUILD)/pta_top
BASE_TOP_RESULTS = $(FLOW_BUILD)/pta_top/results/asap7/pta_top/base
FINAL_TOP_HUB = HUB_BUILD=$(CURDIR)/$(FLOW_BUILD)/pta_hub HUB_VARIANT=base
final-top: final-adapter final-hub
	$(MAKE) route-pta_top
	rm -rf $(FINAL_TOP)
	mkdir -p $(FINAL_TOP)/synth $(FINAL_TOP)/results/asap7/pta_top/final
	cp -p $(FLOW_BUILD)/pta_top/floorplan.mk $(FLOW_BUILD)/pta_top/floorplan.tcl $(FINAL_TOP)/
	cp -p $(FLOW_BUILD)/pta_top/synth/synth.v $(FINAL_TOP)/synth/
	find $(BASE_TOP_RESULTS) -maxdepth 1 -type f ! -name '5_3_*' ! -name '5_route.*' ! -name '6_*' \
	  -exec cp -p {} $(FINAL_TOP)/results/asap7/pta_top/final/ \;
	$(MAKE) final-top-eco FLOW_BUILD=$(FINAL_FLOW_BUILD) FLOW_VARIANT=final $(FINAL_TOP_HUB)
	$(MAKE) refinish-pta_top FLOW_BUILD=$(FINAL_FLOW_BUILD) FLOW_VARIANT=final $(FINAL_TOP_HUB)

.PHONY: final-route final-outline final-outline-all final-adapter final-hub final-hub-layout final-adapter-synth final-top
