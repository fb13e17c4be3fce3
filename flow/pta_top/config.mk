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
# Every partition's clock gate is held out of the tree, placed beside the
# partition's clock pin and fed afterwards from a net of the tree through a
# chain of cells (flow/cts_prepare.tcl, flow/clock_branch.tcl), so that the
# builder times the top's own registers alone. On the tree, the gates counted
# with the partitions' insertion, the builder delayed the top's registers to
# about 820 ps at SS to meet them, and the 5% derate on that latency left the
# fabric window of fab_dn_valid 4.5 ps wide (run 022). Each chain's length is
# chosen so that the partition's registers meet the mean arrival of the top's
# registers at SS as the placement estimate reads it. BUFx4f cells 60 um apart
# took 54 ps a cell at SS and could not reach the hub in time from the root,
# so the chains use BUFx12f up to 100 um apart.
export CLOCK_BRANCHES = u_hub 1 BUFx12f_ASAP7_75t_R auto \
  u_adapter0 1 BUFx12f_ASAP7_75t_R auto u_adapter1 1 BUFx12f_ASAP7_75t_R auto \
  u_adapter2 1 BUFx12f_ASAP7_75t_R auto u_adapter3 1 BUFx12f_ASAP7_75t_R auto
export CLOCK_BRANCH_SPACING = 100
# The routed extraction reads the top's tree faster than the placement
# estimate, by 41 ps at SS, and the chains by 22 to 37 ps, which left the
# partitions' registers up to 25 ps late at SS and 31 ps at FF against the
# top's. A chain with long wires also slows less from FF to SS than the
# top's tree and the partitions' own (SS/FF 1.70 for adapter 3's pin against
# 1.82 for the top's registers), so a partition balanced at SS is late at FF.
# Aimed 12 ps early, they stood 4 to 17 ps late at SS and 2 to 16 ps at FF,
# with hold at FF short by 0.3 ps on tp3_tx_ready; they aim 20 ps early.
export CLOCK_BRANCH_EARLY = 20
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
# The router's extraction read the transport inputs' hold at FF about 5 ps
# better than sign-off (tp2_tx_ready +0.8 against -4.2 ps), so the routed round
# repairs hold up to 10 ps.
export ECO_HOLD_MARGIN = 10
# Fast input buffers on the fabric and transport inputs (flow/port_buffers.tcl).
# The stock port buffer, BUFx2, drove the wire into the hub at a 95 ps slew
# and took 64 ps of the fabric window at SS; the faster buffer leaves the
# window to the hold repair, which adds what FF needs after it (run 021).
export FAST_INPUT_PORTS = fab_dn_* fab_up_ready fab_up_accept* tp*_tx_ready tp*_rx_*
export FAST_INPUT_BUFFER = BUFx4f_ASAP7_75t_L
