export DESIGN_NAME = pta_hub

include $(dir $(DESIGN_CONFIG))../common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export PDN_M6_PITCH = 10.8
export PDN_M5_PITCH = 2.7
# A dense target keeps each bus's logic together. The global-route trials
# overflowed less at 0.78 than at 0.55 to 0.70 or at 0.86.
export PLACE_DENSITY = 0.78
export SLOW_VIEWS = $(ADDITIONAL_LIBS)
export FAST_VIEWS = $(ADDITIONAL_LIBS)
