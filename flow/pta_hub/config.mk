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

# clock tree
# With the stock spacing the hub's tree ran long wires between few large
# buffers (up to 83 ps a stage at SS). Wire delay scales less from SS to FF
# than the top's cell-dominated tree, so the hub's registers fell behind the
# top's at FF and the fabric inputs missed setup at SS and hold at FF at the
# top by 15 and 28 ps. With buffers at most 60 um apart the misses fell to
# 4 and 2 ps; 50 and 40 um lengthened the hub's tree and the top's, and
# missed by more (run 018).
export CTS_ARGS = -distance_between_buffers 60
