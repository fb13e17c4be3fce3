# Hand-off views of both revisions, made from each level's signed-off
# database and sign-off run. Included by the top Makefile after tools.mk and
# eco/final.mk.
#   make handoff-base    build/handoff/base/ with its MANIFEST.csv
#   make handoff         both revisions

HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= 4
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_REVISIONS := base final
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PARTITIONS := pta_adapter pta_hub

# Where each level of a revision was built and signed off: the flow's build
# folder, its variant and the name of the sign-off run under HANDOFF_SIGNOFF.
# The final revision changes only the adapter, so it takes the base hub.
HANDOFF_base_pta_adapter ?= build/flow base pta_adapter-base
HANDOFF_base_pta_hub ?= build/flow base pta_hub-base
HANDOFF_base_pta_top ?= build/flow base pta_top-base
HANDOFF_final_pta_adapter ?= build/flow-final final pta_adapter-final
HANDOFF_final_pta_hub ?= build/flow base pta_hub-base
HANDOFF_final_pta_top ?= build/flow-final final pta_top-final

handoff_flow = $(word 1,$(HANDOFF_$(1)_$(2)))
handoff_variant = $(word 2,$(HANDOFF_$(1)_$(2)))
handoff_run = $(HANDOFF_SIGNOFF)/$(word 3,$(HANDOFF_$(1)_$(2)))
handoff_results = $(call handoff_flow,$(1),$(2))/$(2)/results/asap7/$(2)/$(call handoff_variant,$(1),$(2))
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# a corner's cells as sign-off reads them, LVT then RVT, and both SRAMs
handoff_stdcells = $(foreach vt,LVT RVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_64x256.lib

# the top is timed with the partitions' views of the same revision and corner
handoff_blocks = $(if $(filter pta_top,$(2)),$(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$(1)/$(level)_$(3).lib))
handoff_libs = $(call handoff_stdcells,$(call handoff_upper,$(3))) $(call handoff_blocks,$(1),$(2),$(3))

handoff_session = $(LAYPNR) -no_init -no_splash -threads 1 -exit

handoff_views = $(foreach level,$(LEVELS),\
  $(foreach suffix,.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),\
    $(HANDOFF_DIR)/$(1)/$(level)$(suffix)))

# one corner of a level: its parasitics from the sign-off run, and a timing
# view written in a session of its own; the slow session also writes the
# top's abstract
define handoff_corner_rule
$(HANDOFF_DIR)/$(1)/$(2)_$(3).spef: $(call handoff_run,$(1),$(2))/parasitics/$(call handoff_upper,$(3)).spef
	@echo "$(1): $$(@F)"
	@cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)_$(3).lib: $(call handoff_results,$(1),$(2))/6_final.odb $(HANDOFF_DIR)/$(1)/$(2)_$(3).spef \
    constraints/$(2).sdc flow/handoff_timing.tcl $(call handoff_blocks,$(1),$(2),$(3))
	@echo "$(1): $$(@F)$(if $(and $(filter pta_top,$(2)),$(filter ss,$(3))), $(2).lef)"
	@HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" \
	HANDOFF_DB=$(call handoff_results,$(1),$(2))/6_final.odb \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)_$(3).spef \
	HANDOFF_SDC=constraints/$(2).sdc \
	HANDOFF_CORNER=$(3) \
	HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	HANDOFF_WORK=$(HANDOFF_DIR)/$(1)/logs \
	$(if $(and $(filter pta_top,$(2)),$(filter ss,$(3))),HANDOFF_LEF=1) \
	$(handoff_session) flow/handoff_timing.tcl > $(HANDOFF_DIR)/$(1)/logs/$(2)_$(3).log 2>&1 || \
	  { tail -n 3 $(HANDOFF_DIR)/$(1)/logs/$(2)_$(3).log; exit 1; }
endef

# one mode of a level's constraints, as read on the routed database at the
# slow corner
define handoff_mode_rule
$(HANDOFF_DIR)/$(1)/$(2)_$(3).sdc: $(call handoff_results,$(1),$(2))/6_final.odb $(HANDOFF_DIR)/$(1)/$(2)_ss.spef \
    constraints/$(2).sdc flow/handoff_sdc.tcl $(call handoff_blocks,$(1),$(2),ss)
	@echo "$(1): $$(@F)"
	@SIGNOFF_MODE=$(3) \
	HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),ss)" \
	HANDOFF_DB=$(call handoff_results,$(1),$(2))/6_final.odb \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)_ss.spef \
	HANDOFF_SDC=constraints/$(2).sdc \
	HANDOFF_OUT=$$@ \
	$(handoff_session) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/$(2)_$(3).log 2>&1 || \
	  { tail -n 3 $(HANDOFF_DIR)/$(1)/logs/$(2)_$(3).log; exit 1; }
endef

# A partition's abstract is the one its flow wrote and the top was built
# with. The top's comes from its slow-corner session.
define handoff_level_rule
$(HANDOFF_DIR)/$(1)/$(2).gds: $(call handoff_results,$(1),$(2))/6_final.gds
	@echo "$(1): $$(@F)"
	@cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2).v: $(call handoff_results,$(1),$(2))/6_final.v
	@echo "$(1): $$(@F)"
	@cp $$< $$@

ifeq ($(2),pta_top)
$(HANDOFF_DIR)/$(1)/$(2).lef: $(HANDOFF_DIR)/$(1)/$(2)_ss.lib ;
else
$(HANDOFF_DIR)/$(1)/$(2).lef: $(call handoff_flow,$(1),$(2))/$(2)/views/$(2).lef
	@echo "$(1): $$(@F)"
	@cp $$< $$@
endif

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rule,$(1),$(2),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rule,$(1),$(2),$(mode))))
endef

# A revision is made afresh each time, so that nothing of an earlier run
# stands in for a view that can no longer be made. Every view that can be made
# is, and the manifest then fails on any that is missing or empty.
define handoff_revision_rule
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rule,$(1),$(level))))

.PHONY: handoff-$(1)
handoff-$(1):
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(call handoff_views,$(1)) || status=1; \
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/$(1) --revision $(1) \
	  $(foreach level,$(LEVELS),--level $(level) $(call handoff_results,$(1),$(level)) $(call handoff_run,$(1),$(level))) \
	  $(foreach level,$(HANDOFF_PARTITIONS),--abstract $(level) $(call handoff_flow,$(1),$(level))/$(level)/views/$(level).lef) \
	  || status=1; \
	exit $$$$status
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision_rule,$(revision))))

# both revisions, the final one even when the base fails
.PHONY: handoff
handoff:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-$$revision || status=1; \
	done; \
	exit $$status
