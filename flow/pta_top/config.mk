export DESIGN_NAME = pta_top

include $(dir $(DESIGN_CONFIG))../common.mk

# the partitions as hard blocks, from their abstracts
# The hub is the same design in both revisions, so the final top takes the
# base hub's build, which the hub's own run signs off.
HUB_BUILD ?= $(WORK_HOME)/../pta_hub
HUB_VARIANT ?= $(FLOW_VARIANT)
PARTITION_VIEWS = $(WORK_HOME)/../pta_adapter/views $(HUB_BUILD)/views
export ADDITIONAL_LEFS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*.lef))
export ADDITIONAL_LIBS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_ss.lib))

export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PLACE_DENSITY = 0.55
# clock tree
# Unbounded, the tree builder spent skew on timing: it clocked the partitions
# about 95 ps (SS) after the top's own registers, which broke hold into them
# at FF and setup out of them at SS. Skew is bounded to a little under the
# sign-off limit on port registers (30 ps), and the slew aim is set so that
# register clock pins stay under 60 ps at TT.
# The tree builder fed adapter 3's clock gate over 119 to 138 um of wire from
# a leaf buffer beside adapter 2's, in three builds out of four. The wire's
# delay scales less than the cells' from SS to FF, so adapter 3 was balanced
# at SS and up to 10 ps late at FF (run 014). Tree cells stand at most 60 um
# apart.
export CTS_ARGS = -max_skew 25 -max_sink_slew 75 -sink_clustering_max_diameter 40 -distance_between_buffers 60
# The hub's clock gate hangs on the trunk, whose long wires scale less from SS
# to FF than the top's register branches. Fed from the root through a chain of
# BUFx4f, the hub's registers move later at SS and earlier at FF against the
# top's (run 020). The chain's length follows the tree that the builder made:
# a fixed six cells left the hub's registers 198 ps before the top's at SS
# once a small change of the top's netlist deepened its tree (run 022).
# The placement estimate reads the chain slower than the routed extraction
# (334 against 279 ps with six cells, 565 against 449 with sixteen), and repair
# after the tree then pads the fabric inputs for hold at FF. Aimed later than
# the top's registers, the chain drew more of that padding than it gave the
# fabric inputs' setup (-58 ps with eighteen cells against -23 ps with
# sixteen, run 022), so it aims at the top's registers as the estimate reads
# them.
export CLOCK_BRANCHES = u_hub 1 BUFx4f_ASAP7_75t_R auto
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top_layer_rc.tcl
export SLOW_VIEWS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_ss.lib))
export FAST_VIEWS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_ff.lib))
# the partitions' layouts go into the top's GDS
export ADDITIONAL_GDS = $(WORK_HOME)/../pta_adapter/results/asap7/pta_adapter/$(FLOW_VARIANT)/6_final.gds \
  $(HUB_BUILD)/results/asap7/pta_hub/$(HUB_VARIANT)/6_final.gds
# No repair on the global routes: at the top it buffered 29,000 of 30,000
# nets for the slew that neighbouring wires could add, and the 40,000
# buffers took the global route from 2,425 tracks of overflow to 711,350.
# Repair after placement and after the tree stands.
export SKIP_INCREMENTAL_REPAIR = 1
# The top has no SRAM, and its routed round repairs hold on extracted wires.
# With the partitions' 15 ps before routing, repair padded fabric and
# transport inputs that sign-off found in time, at 2.2 times the cost in setup
# at SS (run 020).
export HOLD_SLACK_MARGIN = 5
# Setup slack kept in hand by the repairs after the tree and on the routes.
# Without it, hold repair at FF spent the slack of fabric and transport inputs
# down to nothing in the flow's two-corner view (a hold buffer of 39 ps at SS
# on tp3_tx_ready, port buffers sized down on fab_dn_data), and the same paths
# missed setup at SS by 2 ps when timed one corner at a time.
export SETUP_SLACK_MARGIN = 10
export ECO_SETUP_MARGIN = 10
# Fast input buffers on the fabric and transport inputs (flow/port_buffers.tcl).
# The stock port buffer, BUFx2, drove the wire into the hub at a 95 ps slew
# and took 64 ps of the fabric window at SS; the faster buffer leaves the
# window to the hold repair, which adds what FF needs after it (run 021).
export FAST_INPUT_PORTS = fab_dn_* fab_up_ready fab_up_accept* tp*_tx_ready tp*_rx_*
export FAST_INPUT_BUFFER = BUFx4f_ASAP7_75t_L
