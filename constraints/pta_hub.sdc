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
# The port buffer SRAMs have a typical view only, so they carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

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

# adapter links, configuration, status and reset
# Every partition port is registered inside. Each side of a link between
# partitions keeps 45% of the period, and the remaining 10% covers the 12 um
# channel and the skew between the two partitions' registers. The p*_dn_*
# outputs come straight from the port buffer SRAMs, whose read takes 240 ps
# with the typical-view derate, so that link gives the hub 60% and the adapter
# 30%.
set link [expr {0.55 * $period}]
set downstream [expr {0.40 * $period}]
set link_inputs [get_ports {rst_n p*_dn_ready* p*_up_valid p*_up_data* p*_up_last cfg_*}]
set link_outputs [get_ports {p*_up_ready* sts_*}]
set downstream_outputs [get_ports {p*_dn_valid p*_dn_data* p*_dn_last}]
set_input_delay {*}$outside -max $link $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_output_delay {*}$outside -max $downstream $downstream_outputs
set_output_delay {*}$outside -min 0 $downstream_outputs

# fabric
# The top's fabric budget, 445 ps each way in func and 4 ns in shift, plus
# 25 ps for the top's port buffer and the wire between the die's north edge and
# the hub.
# At the top, the hub's registers are clocked up to 32 ps ahead of the top's
# at SS when the two are balanced at FF, since the top's tree and the hub's
# own scale differently between the corners. Fabric inputs into the hub get
# 42 ps more (max only) in the hub's own run, that skew with a margin, so
# that they close at the top in both (runs 011 and 014).
if {$mode eq "shift"} {
  set fabric 4025
  set fabric_skew 0
} else {
  set fabric 470
  set fabric_skew 42
}
set fabric_inputs [get_ports {fab_dn_valid fab_dn_data* fab_dn_last fab_up_ready fab_up_accept*}]
set fabric_outputs [get_ports {fab_dn_ready fab_up_valid fab_up_data* fab_up_last}]
set_input_delay {*}$outside -max [expr {$fabric + $fabric_skew}] $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max $fabric $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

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

# scan controls in the layout flow
# scan_en and test_mode change only in scan test, which shifts at 10 ns, and the
# sign-off modes hold them by case analysis (func) or time them at 10 ns
# (shift). In the flow they keep their hold checks, and their setup is bounded
# by the shift period's budget so that their trees do not load timing repair.
if {$mode eq "flow"} {
  set_max_delay 4000 -from [get_ports {scan_en test_mode}]
}
