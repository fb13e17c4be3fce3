# setup repair on the legal placement, then legalize again
source $::env(FLOW_DIR)/dont_use.tcl
# At the top this repair folded 16 APB input buffers into logic, and at the
# hub a fabric input's, so every level keeps its port buffers from here on.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  source $::env(FLOW_DIR)/port_buffers.tcl
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
