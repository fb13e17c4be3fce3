# shared by every level; WORK_HOME is the level's build folder, which holds
# the synthesized netlist and the derived floorplan

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v

# slow corner, LVT first, so flops, clock buffers, taps and fill are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# floorplan
include $(WORK_HOME)/floorplan.mk
export FLOORPLAN_SETTINGS = $(WORK_HOME)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
# Port buffers are named, since the smallest buffer that the flow may use is
# now a hold delay cell, and repair folded such buffers into the logic behind
# them. Every level then keeps its port buffers from placement on.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export KEEP_PORT_BUFFERS = 1

export SKIP_REPORT_METRICS = 1

# Repair sees the slow corner for setup and the fast one for hold, the SRAMs
# (typical only) in both. Levels with hardened blocks add the blocks' views.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_VIEWS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_VIEWS)
export LEVEL_SDC = $(SDC_FILE)

# clock tree
# Port budgets follow the built tree, so timing repair after the tree runs in
# the hook, once the constraints have been read again.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_LEAF_MACROS = fakeram*
# Flat timing of a partition inside the top reads hold 4 to 6 ps worse than
# the partition alone, and the SRAM inputs need 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN = 15

# routing
# one round of timing repair on the extracted routes
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_route.tcl
export ECO_HOLD_MARGIN = 5
# setup slack that the round keeps in hand, also against its own hold repair
export ECO_SETUP_MARGIN = 0
