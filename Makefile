SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/equiv.mk
include eco/final.mk
include model/model.mk
include tools/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?= build/signoff-ci
REV ?= base

SIM_MODELS := $(sort $(wildcard tb/models/*.sv))

help:
	@echo "make lint         Verilator lint of the whole RTL"
	@echo "make model        Murphi models of the tunnel protocol and the issue pipeline (outside CI)"
	@echo "make model-test   reference model self-test"
	@echo "make ci           the checks that run on every landing"
	@echo "make flow-all     synthesis and placement of every level, with the partitions' abstracts"
	@echo "make handoff      hand-off views of both revisions in build/handoff/REV/, listed in its MANIFEST.csv"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module pta_top $(pta_top_RTL) $(SIM_MODELS)

# lock, design description, testbench, mutants and coverage at every level, side by side
CI_FUNCTION := $(addprefix ci-function-,$(LEVELS))

$(CI_FUNCTION): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) -D rev=$(REV) \
	  --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/$*

ci-function: $(CI_FUNCTION)

.PHONY: help lint ci ci-function $(CI_FUNCTION) ci-early ci-place ci-equiv ci-floorplan

# flow through placement, with its own checks, on the adapter; the hub and the
# top follow so that every level gets its early sign-off run on a placed DEF
# (report-LEVEL writes that DEF; flow-all writes only the top's)
placed_def = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)/3_place.def
placed_odb = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)/3_place.odb

ci-place:
	$(MAKE) checks-pta_adapter report-pta_adapter
	$(MAKE) flow-all
	$(MAKE) checks-pta_hub report-pta_hub checks-pta_top

ci-equiv:
	$(MAKE) equiv-pta_adapter NETLIST=$(call placed_odb,pta_adapter)

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py pta_adapter $(call placed_def,pta_adapter)
	$(PYTHON) scripts/check_floorplan.py pta_hub $(call placed_def,pta_hub)
	$(PYTHON) scripts/check_floorplan.py pta_top $(call placed_def,pta_top) \
	  --lef $(FLOW_BUILD)/pta_adapter/views/pta_adapter.lef --lef $(FLOW_BUILD)/pta_hub/views/pta_hub.lef

ci-early:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) -D rev=$(REV) \
	    --early $(FLOW_BUILD)/$$level/results/asap7/$$level/$(FLOW_VARIANT)/3_place.def \
	    --out $(SIGNOFF_OUT)/$$level.early || exit 1; \
	done

# the benches and the flow are independent, so they run side by side
ci: lint model-test four-state
	$(MAKE) -j 4 ci-function ci-place
	$(MAKE) ci-equiv ci-floorplan ci-early

# Every level from the checkout to GDS, the sign-off command on each, then the
# project's own checks. The two partitions' runs go side by side (each takes
# about 90 minutes and under half of the machine's memory); the top's follows,
# since it reads their verdicts and powers. Every step runs, and the target
# fails if any of them failed.
final_netlist = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)/6_final.v
SIGNOFF_FLAGS ?= --record
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) -D rev=$(REV) $(SIGNOFF_FLAGS) --out build/signoff/$(1)-$(REV)

.PHONY: signoff
signoff:
	$(MAKE) -j 2 abstract-pta_adapter abstract-pta_hub
	$(MAKE) route-pta_top
	mkdir -p build/signoff
	status=0; \
	$(call signoff_run,pta_adapter) > build/signoff/pta_adapter-$(REV).log 2>&1 & adapter=$$!; \
	$(call signoff_run,pta_hub) > build/signoff/pta_hub-$(REV).log 2>&1 & hub=$$!; \
	wait $$adapter || status=1; \
	wait $$hub || status=1; \
	tail -n 1 build/signoff/pta_adapter-$(REV).log build/signoff/pta_hub-$(REV).log; \
	$(call signoff_run,pta_top) || status=1; \
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/results/asap7/$(level)/$(FLOW_VARIANT)/6_final.def) || status=1; \
	for level in pta_adapter pta_hub; do \
	  $(PYTHON) scripts/scan_shift.py $(call final_netlist,$$level) --out build/checks/scan_shift/$$level || status=1; \
	done; \
	$(PYTHON) scripts/scan_shift.py $(call final_netlist,pta_top) --out build/checks/scan_shift/pta_top \
	  --link $(call final_netlist,pta_adapter) --link $(call final_netlist,pta_hub) || status=1; \
	scripts/flat_timing.sh || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status
