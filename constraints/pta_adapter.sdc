# The sign-off modes are func and shift. Without a mode (synthesis and the
# layout flow) the clock runs at speed and the scan controls stay free, so that
# shift paths are timed and repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock, in ps
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 888.8
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The egress and reassembly SRAMs have a typical view only, so they carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# test controls
if {$mode eq "func"} {
  # functional mode: scan shift off, clock gates on their functional enables
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift: every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# A timing view for the top is written without a driver, since the top's own cell drives the pin there.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hub link, configuration, status and reset
# Every partition port is registered inside. Each side of a link between
# partitions keeps 45% of the period, and the remaining 10% covers the 12 um
# channel and the skew between the two partitions' registers. The hub drives
# dn_* straight from its port buffer SRAMs, whose read takes 240 ps with the
# typical-view derate, so that link gives the hub 60% and the adapter 30%.
set link [expr {0.55 * $period}]
set downstream [expr {0.70 * $period}]
set link_inputs [get_ports {rst_n up_ready* cfg_*}]
set link_outputs [get_ports {dn_ready* up_valid up_data* up_last sts_*}]
set downstream_inputs [get_ports {dn_valid dn_data* dn_last}]
set_input_delay {*}$outside -max $link $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_input_delay {*}$outside -max $downstream $downstream_inputs
set_input_delay {*}$outside -min 0 $downstream_inputs

# transport
# The top's transport budgets, 320 ps in and 355 ps out in func and 4 ns in
# shift, plus 25 ps for the top's port buffer and the few um of wire between
# the die edge and the adapter's south edge.
# Transport inputs get 20 ps more (max only) in the adapter's own run. The
# adapters' clock pins are reached up to 10 ps later at FF than at SS against
# the top's registers, and the hold buffers that FF then needs on these inputs
# cost twice their delay at SS, which left flat timing 0.3 ps of setup on
# tp3_tx_ready (run 014).
if {$mode eq "shift"} {
  set transport_in 4025
  set transport_out 4025
  set transport_skew 0
} else {
  set transport_in 345
  set transport_out 380
  set transport_skew 20
}
set transport_inputs [get_ports {tp_tx_ready tp_rx_valid tp_rx_data* tp_rx_sop*}]
set transport_outputs [get_ports {tp_tx_valid tp_tx_data* tp_tx_sop* tp_rx_ready}]
set_input_delay {*}$outside -max [expr {$transport_in + $transport_skew}] $transport_inputs
set_input_delay {*}$outside -min 0 $transport_inputs
set_output_delay {*}$outside -max $transport_out $transport_outputs
set_output_delay {*}$outside -min 0 $transport_outputs

# scan
# Scan ports carry no function at speed, where a quarter of the period outside
# leaves the flow room to build the scan_en tree. In shift the top's 4 ns and
# its wire to the partition take half of the 10 ns period.
if {$mode eq "shift"} {
  set scan [expr {0.50 * $period}]
} else {
  set scan [expr {0.25 * $period}]
}
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $scan $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# credit loop registers
set credit_loop [get_cells {
  u_issue.candidate_*
  u_issue.available_q*
  u_issue.debited_q*
  u_issue.last_pick_q*
  u_issue.queue_count_q*
  u_issue.entry_*
  u_issue.path_enable_q*
  u_tracker.head_q*
  u_tracker.count_q*
  u_tracker.ready_count_q*
  u_tracker.posted_clear_q*
  u_control.state_q*
  u_rx.u_parser.grant_valid*
  u_rx.u_parser.grant_class*
  u_rx.u_parser.grant_total*
  init_credit_q*
  path_enable_q*
}]
# The credit loop is held to 80% of the period, so that a fifth of it stays
# free for the relaxed-ordering and ID-based-ordering terms that the final
# revision adds. It only tightens timing, and the clock uncertainty still
# applies.
set_max_delay [expr {0.8 * $period}] -from $credit_loop -to $credit_loop

# scan controls in the layout flow
# scan_en and test_mode change only in scan test, which shifts at 10 ns, and the
# sign-off modes hold them by case analysis (func) or time them at 10 ns
# (shift). In the flow they keep their hold checks, and their setup is bounded
# by the shift period's budget so that their trees do not load timing repair.
if {$mode eq "flow"} {
  set_max_delay 4000 -from [get_ports {scan_en test_mode}]
}
