export DESIGN_NAME = pta_adapter

include $(dir $(DESIGN_CONFIG))../common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export PLACE_DENSITY = 0.60

# the credit loop, which must keep a fifth of the period spare
export WATCHED_REGISTERS = credit_loop u_issue.*
export SLOW_VIEWS = $(ADDITIONAL_LIBS)
export FAST_VIEWS = $(ADDITIONAL_LIBS)
