# Synthesis and layout tools, and the rules that run them. Included by the
# top Makefile from the project root.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= python3
CONVERT ?= convert

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
FLOW_VARIANT ?= base

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef

# slow corner, LVT then RVT, macros last since the first file sets the units
STDCELL_SS := $(foreach vt,LVT RVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
STDCELL_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

pta_adapter_MACROS := fakeram_256x64
pta_hub_MACROS := fakeram7_64x256
pta_top_MACROS :=

# Cells that synthesis may not pick: the platform's narrow cells, scan flops
# (swapped in after the floorplan), clock gates other than those the RTL
# places, latches, falling-edge flops and DFFHQx4, which has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL* DFFHQx4*

# Cells that hold repair may use besides the plain buffers, by the kit's
# base name: the kit's four delay cells, which the platform bars with every
# other narrow (xp) cell. With them, hold repair inserted 1,191 buffers in
# the adapter and 5,746 in the hub, against 2,012 and 10,130 with plain
# buffers alone, and routed setup slack was 3.7 and 4.4 ps better (run 013).
# Every stage and hook of the layout reads this one list.
HOLD_CELLS ?= HB1xp67 HB2xp67 HB3xp67 HB4xp67

# The layout steps take the platform's list less the scan flops, which repair
# must be free to size once they are swapped in, plus DFFHQx4, and less the
# hold cells above. The narrow cells are listed by name from the kit's LEF
# so that the hold cells can be left out. The list has to go on the flow's
# command line, where the platform's own setting cannot replace it.
KIT_NARROW_CELLS := $(shell sed -n 's/^MACRO \(.*xp.*\)_ASAP7_75t_R *$$/\1/p' $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef)
$(if $(KIT_NARROW_CELLS),,$(error no narrow cells read from the kit's LEF))
FLOW_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(filter-out $(HOLD_CELLS),$(KIT_NARROW_CELLS))) ICG* DFFHQx4*

# The final revision builds from its patched copy: RTL_ROOT=build/final/rtl
# with FLOW_BUILD=build/flow-final and FLOW_VARIANT=final.
RTL_ROOT ?= rtl
RTL_COMMON := $(RTL_ROOT)/common/pta_pkg.sv $(filter-out $(RTL_ROOT)/common/pta_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/common/*.sv)))
pta_adapter_RTL := $(RTL_COMMON) $(sort $(wildcard $(RTL_ROOT)/adapter/*.sv))
pta_hub_RTL := $(RTL_COMMON) $(sort $(wildcard $(RTL_ROOT)/hub/*.sv))
pta_top_RTL := $(RTL_COMMON) $(wildcard $(RTL_ROOT)/top/pta_top_pkg.sv) \
  $(filter-out $(RTL_ROOT)/top/pta_top_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/top/*.sv))) \
  $(filter-out $(RTL_COMMON),$(pta_adapter_RTL) $(pta_hub_RTL))
pta_top_BLACKBOXES := pta_adapter pta_hub

# the partitions' timing views, which their layouts write before the top is
# synthesized; flow-pta_top runs the partitions first
pta_top_VIEWS = $(wildcard $(FLOW_BUILD)/pta_adapter/views/pta_adapter_ss.lib $(FLOW_BUILD)/pta_hub/views/pta_hub_ss.lib)
pta_top_SYNTH_NEEDS = test -n "$(pta_top_VIEWS)" || { echo "the partitions' timing views are missing: make abstract-pta_adapter abstract-pta_hub"; exit 1; }

comma := ,
LEVELS := pta_adapter pta_hub pta_top

# synthesis
define synthesis_rule
$(FLOW_BUILD)/$(1)/synth/synth.v: $$(sort $$($(1)_RTL)) constraints/$(1).sdc tools/synth.tcl $$($(1)_VIEWS)
	mkdir -p $$(@D)
	$$($(1)_SYNTH_NEEDS)
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$$($(1)_RTL)" \
	SYNTH_INCLUDE="$(RTL_ROOT)/common" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_LIBERTY="$(STDCELL_SS) $$($(1)_VIEWS) $$(foreach macro,$$($(1)_MACROS),$(ASAP7_LIB)/$$(macro).lib)" \
	SYNTH_LEF="$(STDCELL_LEF) $$(foreach macro,$$($(1)_MACROS),$(ASAP7_LEF)/$$(macro).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_OUT=$$(@D) \
	$(GATESYN) tools/synth.tcl > $$(@D)/synth.log 2>&1

.PHONY: synth-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))

# layout, through the OpenROAD flow scripts with the router in place of openroad
LAYPNR_EXE := $(shell command -v $(LAYPNR))
flow_results = $(CURDIR)/$(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
flow_make = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(LAYPNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(call flow_results,$(1))/1_2_yosys.v \
  -o $(call flow_results,$(1))/1_2_yosys.sdc

# the hub's floorplan lines up with the adapter's pins, and the top's with both
pta_adapter_FLOORPLAN_NEEDS := $(FLOW_BUILD)/pta_adapter/synth/synth.v
pta_hub_FLOORPLAN_NEEDS := $(pta_adapter_FLOORPLAN_NEEDS) $(FLOW_BUILD)/pta_hub/synth/synth.v
pta_top_FLOORPLAN_NEEDS := $(pta_hub_FLOORPLAN_NEEDS) $(FLOW_BUILD)/pta_top/synth/synth.v

pta_adapter_PICTURE_LEFS := $(ASAP7_LEF)/fakeram_256x64.lef
pta_hub_PICTURE_LEFS := $(ASAP7_LEF)/fakeram7_64x256.lef
pta_top_PICTURE_LEFS = $(FLOW_BUILD)/pta_adapter/views/pta_adapter.lef $(FLOW_BUILD)/pta_hub/views/pta_hub.lef

define layout_rule
$(FLOW_BUILD)/$(1)/floorplan.mk: $$($(1)_FLOORPLAN_NEEDS) flow/floorplan.py flow/outline.toml
	$(PYTHON) flow/floorplan.py $(1) --build $(FLOW_BUILD) --out $(FLOW_BUILD)/$(1) > $(FLOW_BUILD)/$(1)/floorplan.txt

# the netlist and constraints enter the flow as if the flow had made them
.PHONY: netlist-$(1)
netlist-$(1): $(FLOW_BUILD)/$(1)/synth/synth.v $(FLOW_BUILD)/$(1)/floorplan.mk
	mkdir -p $(call flow_results,$(1))
	# make is told to leave these two alone, so a new netlist or SDC clears the stages after them
	if ! cmp -s $(FLOW_BUILD)/$(1)/synth/synth.v $(call flow_results,$(1))/1_2_yosys.v || \
	   ! cmp -s constraints/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc; then \
	  cp $(FLOW_BUILD)/$(1)/synth/synth.v $(call flow_results,$(1))/1_2_yosys.v; \
	  cp constraints/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc; \
	  rm -f $(call flow_results,$(1))/1_synth.* $(call flow_results,$(1))/2_* $(call flow_results,$(1))/3_*; \
	fi
	# a new list of barred cells also starts the layout again from the floorplan
	if [ "$$$$(cat $(FLOW_BUILD)/$(1)/dont_use.txt 2>/dev/null)" != "$(FLOW_DONT_USE)" ]; then \
	  echo "$(FLOW_DONT_USE)" > $(FLOW_BUILD)/$(1)/dont_use.txt; \
	  rm -f $(call flow_results,$(1))/2_* $(call flow_results,$(1))/3_*; \
	fi
	# the partitions' views steer the top's placement and repair, so new views start it again from placement
	$(if $($(1)_VIEWS),sum=$$$$(cat $(sort $(wildcard $(FLOW_BUILD)/pta_adapter/views/* $(FLOW_BUILD)/pta_hub/views/*)) | sha1sum | cut -c1-40); \
	  if [ "$$$$sum" != "$$$$(cat $(FLOW_BUILD)/$(1)/views.sum 2>/dev/null)" ]; then \
	    rm -f $(call flow_results,$(1))/3_*; \
	    echo $$$$sum > $(FLOW_BUILD)/$(1)/views.sum; \
	  fi)
	# the flow does not follow the floorplan and its hooks: start again from the floorplan when they change
	for file in $(FLOW_BUILD)/$(1)/floorplan.tcl flow/common.mk flow/$(1)/config.mk flow/pins.tcl flow/macros.tcl \
	    flow/scan_swap.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/port_buffers.tcl flow/dont_use.tcl flow/pdn_partition.tcl flow/pdn_top.tcl; do \
	  if [ -f $(FLOW_BUILD)/$(1)/placed.stamp ] && [ $$$$file -nt $(FLOW_BUILD)/$(1)/placed.stamp ]; then \
	    rm -f $(call flow_results,$(1))/2_* $(call flow_results,$(1))/3_*; \
	  fi; \
	done

.PHONY: floorplan-$(1) place-$(1) report-$(1) checks-$(1) congestion-$(1) picture-$(1)
floorplan-$(1): netlist-$(1)
	$(call flow_make,$(1)) floorplan

place-$(1): netlist-$(1)
	$(call flow_make,$(1)) place
	touch $(FLOW_BUILD)/$(1)/placed.stamp

# placed timing, area and cell counts into the flow's reports, and the placed DEF
report-$(1): place-$(1)
	$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# unconstrained endpoints, constraints that match nothing, macros and supplies;
# the flow's run step hides the script's exit status, so its log is read
checks-$(1): place-$(1)
	CHECK_SDC=$(CURDIR)/constraints/$(1).sdc $(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=3_checks > /dev/null
	@if grep -E 'STA-03[0-9][0-9].* not found' $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(FLOW_VARIANT)/3_checks.log; then echo "$(1): a constraint matches nothing"; exit 1; fi
	@grep 'placed check' $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(FLOW_VARIANT)/3_checks.log
	@grep -q '^placed checks passed' $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(FLOW_VARIANT)/3_checks.log

# a global route of the placement, for its congestion report
congestion-$(1): report-$(1)
	$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/route_trial.tcl RUN_LOG_NAME_STEM=3_route_trial
	$(PYTHON) flow/congestion_map.py $(call flow_results,$(1))/3_route_trial.guide $(call flow_results,$(1))/3_place.def \
	  $(FLOW_BUILD)/$(1)/placed_congestion.png --tech $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	  $$(foreach lef,$$($(1)_PICTURE_LEFS),--lef $$(lef)) $(if $(filter pta_top,$(1)),--layers M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6$(comma)M7)

picture-$(1): report-$(1)
	PICTURE_LEFS="$(STDCELL_LEF) $$($(1)_PICTURE_LEFS)" \
	PICTURE_DEF=$(call flow_results,$(1))/3_place.def \
	PICTURE_PNG=$(CURDIR)/$(FLOW_BUILD)/$(1)/placed.png PICTURE_WIDTH=$(if $(filter pta_adapter,$(1)),500,$(if $(filter pta_hub,$(1)),1400,2000)) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl
	$(CONVERT) $(FLOW_BUILD)/$(1)/placed.png -colors 16 $(FLOW_BUILD)/$(1)/placed.png
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rule,$(level))))

# clock tree, routing, fill, extraction and GDS. The flow follows file dates
# only, so the stages from the tree on are cleared when their scripts and
# settings change in content.
ROUTE_INPUTS = flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_branch.tcl flow/port_buffers.tcl flow/eco_route.tcl flow/common.mk

define route_rule
.PHONY: route-$(1)
route-$(1): place-$(1)
	sum=$$$$(cat $(ROUTE_INPUTS) flow/$(1)/config.mk $(FLOW_BUILD)/$(1)/dont_use.txt | sha1sum | cut -c1-40); \
	if [ "$$$$sum" != "$$$$(cat $(FLOW_BUILD)/$(1)/route.sum 2>/dev/null)" ]; then \
	  rm -f $(call flow_results,$(1))/4_* $(call flow_results,$(1))/5_* $(call flow_results,$(1))/6_*; \
	fi; \
	echo $$$$sum > $(FLOW_BUILD)/$(1)/route.sum
	$(call flow_make,$(1)) finish
endef
$(foreach level,$(LEVELS),$(eval $(call route_rule,$(level))))

# The stages after detailed routing again, on a routed database that another
# build left in this one: fill, the final report and the GDS merge, with the
# partitions' views and layouts that this build holds.
define refinish_rule
.PHONY: refinish-$(1)
refinish-$(1):
	rm -f $(call flow_results,$(1))/5_3_* $(call flow_results,$(1))/5_route.* $(call flow_results,$(1))/6_*
	$(call flow_make,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endef
$(foreach level,$(LEVELS),$(eval $(call refinish_rule,$(level))))

# the final top's ECO stage, on the base top's routed database that
# final-top left in the final build (see eco/final.mk)
.PHONY: final-top-eco
final-top-eco:
	$(call flow_make,pta_top) run RUN_SCRIPT=$(CURDIR)/flow/final_top_eco.tcl RUN_LOG_NAME_STEM=5_2_route_final_eco

# partition abstracts for the top: the LEF and a timing view per corner, each
# corner in a session of its own
define abstract_rule
.PHONY: abstract-$(1)
abstract-$(1): route-$(1)
	$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_ss CORNERS= CORNER=WC \
	  ABSTRACT_STAGE=6_final LEVEL_SDC=$(CURDIR)/constraints/$(1).sdc VIEWS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/views VIEW_CORNER=ss
	$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_tt CORNERS= CORNER=TC \
	  ABSTRACT_STAGE=6_final LEVEL_SDC=$(CURDIR)/constraints/$(1).sdc VIEWS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/views VIEW_CORNER=tt
	$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_ff CORNERS= CORNER=BC \
	  ABSTRACT_STAGE=6_final LEVEL_SDC=$(CURDIR)/constraints/$(1).sdc VIEWS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/views VIEW_CORNER=ff
endef
$(foreach level,pta_adapter pta_hub,$(eval $(call abstract_rule,$(level))))

# every level through placement, the partitions first so that the top is
# synthesized and placed with their abstracts
.PHONY: flow-all
flow-all:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) abstract-pta_adapter abstract-pta_hub
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-pta_top

# a four-state reset run of the top, gates open and closed
.PHONY: four-state
four-state:
	SIMULATOR="$(POPPY) sim --threads 2" scripts/four_state_reset.sh

# the README's picture of the routed top, from its final DEF
.PHONY: picture-routed
picture-routed:
	PICTURE_LEFS="$(STDCELL_LEF) $(pta_top_PICTURE_LEFS)" \
	PICTURE_DEF=$(call flow_results,pta_top)/6_final.def \
	PICTURE_PNG=$(CURDIR)/doc/images/pta_top_routed.png PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl
	$(CONVERT) doc/images/pta_top_routed.png -colors 16 doc/images/pta_top_routed.png
