export DESIGN_NAME = pta_top

include $(dir $(DESIGN_CONFIG))../common.mk

# the partitions as hard blocks, from their abstracts
PARTITION_VIEWS = $(WORK_HOME)/../pta_adapter/views $(WORK_HOME)/../pta_hub/views
export ADDITIONAL_LEFS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*.lef))
export ADDITIONAL_LIBS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_ss.lib))

export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PLACE_DENSITY = 0.55
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top_layer_rc.tcl
export SLOW_VIEWS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_ss.lib))
export FAST_VIEWS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_ff.lib))
# the partitions' layouts go into the top's GDS
export ADDITIONAL_GDS = $(WORK_HOME)/../pta_adapter/results/asap7/pta_adapter/$(FLOW_VARIANT)/6_final.gds \
  $(WORK_HOME)/../pta_hub/results/asap7/pta_hub/$(FLOW_VARIANT)/6_final.gds
# No repair on the global routes: at the top it buffered 29,000 of 30,000
# nets for the slew that neighbouring wires could add, and the 40,000
# buffers took the global route from 2,425 tracks of overflow to 711,350.
# Repair after placement and after the tree stands.
export SKIP_INCREMENTAL_REPAIR = 1
