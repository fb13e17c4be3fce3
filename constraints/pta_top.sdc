# The sign-off modes are func and shift. Without a mode (synthesis and the
# layout flow) the clocks run at speed and the scan controls stay free, so that
# shift paths are timed and repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks, in ps
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 888.8
}
set apb_period 10000.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# transport
set transport_inputs [get_ports {tp*_tx_ready tp*_rx_valid tp*_rx_data* tp*_rx_sop*}]
set transport_outputs [get_ports {tp*_tx_valid tp*_tx_data* tp*_tx_sop* tp*_rx_ready}]
# fabric
set fabric_inputs [get_ports {fab_dn_valid fab_dn_data* fab_dn_last fab_up_ready fab_up_accept*}]
set fabric_outputs [get_ports {fab_dn_ready fab_up_valid fab_up_data* fab_up_last}]
# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
# scan, chains 0 to 20 on clk and chain 21 on pclk
set test_inputs [get_ports {scan_en test_mode}]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set apb_scan_input [get_ports {scan_in[21]}]
set apb_scan_output [get_ports {scan_out[21]}]

if {$mode eq "shift"} {
  # every port 4 ns each way in shift
  set clk_inputs [concat $transport_inputs $fabric_inputs $test_inputs $scan_inputs]
  set clk_outputs [concat $transport_outputs $fabric_outputs $scan_outputs]
  set_input_delay {*}$outside -max 4000 $clk_inputs
  set_input_delay {*}$outside -min 0 $clk_inputs
  set_output_delay {*}$outside -max 4000 $clk_outputs
  set_output_delay {*}$outside -min 0 $clk_outputs
  set pclk_inputs [concat $apb_inputs $apb_scan_input]
  set pclk_outputs [concat $apb_outputs $apb_scan_output]
  set_input_delay {*}$apb_outside -max 4000 $pclk_inputs
  set_input_delay {*}$apb_outside -min 0 $pclk_inputs
  set_output_delay {*}$apb_outside -max 4000 $pclk_outputs
  set_output_delay {*}$apb_outside -min 0 $pclk_outputs
} else {
  # Flat timing across the hierarchy counts these port delays from the mean
  # of every level's registers, and times the partitions' own trees and paths
  # with the derates that their timing views leave out. On the layouts of
  # run 020 the inputs into the partitions read 19 to 22 ps less setup at SS
  # there than in this level's run (run 021). The flow repairs the setup of
  # the fabric and transport inputs with that much more outside and a margin;
  # sign-off's modes keep the specification's bounds.
  set flat_margin 30
  set_input_delay {*}$outside -max 320 $transport_inputs
  set_input_delay {*}$outside -min 0 $transport_inputs
  if {$mode eq "flow"} {
    # The router's extraction puts the adapters' clock pins 8 to 16 ps earlier
    # at SS and 2 to 8 ps earlier at FF than sign-off's (run 020). Timed as
    # given, the transport inputs kept too little hold at FF and their setup
    # at SS held up the repair, so the flow moves both bounds toward
    # sign-off's view. The max bound also carries the flat margin.
    set_input_delay {*}$outside -max [expr {320 - 12 + $flat_margin}] $transport_inputs
    set_input_delay {*}$outside -min -4 $transport_inputs
  }
  set_output_delay {*}$outside -max 355 $transport_outputs
  set_output_delay {*}$outside -min 0 $transport_outputs

  set_input_delay {*}$outside -max 445 $fabric_inputs
  set_input_delay {*}$outside -min 0 $fabric_inputs
  if {$mode eq "flow"} {
    set_input_delay {*}$outside -max [expr {445 + $flat_margin}] $fabric_inputs
  }
  set_output_delay {*}$outside -max 445 $fabric_outputs
  set_output_delay {*}$outside -min 0 $fabric_outputs

  set_input_delay {*}$apb_outside -max 4000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 4000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs

  # Scan ports carry no function at speed. The scan controls are static pins
  # that arrive with the clock edge, since the partitions' own trees take most
  # of the period behind their pins. Scan data leave 30% of the period outside.
  set_input_delay {*}$outside -max 0 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set scan [expr {0.30 * $period}]
  set_input_delay {*}$outside -max $scan $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $scan $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set apb_scan [expr {0.30 * $apb_period}]
  set_input_delay {*}$apb_outside -max $apb_scan $apb_scan_input
  set_input_delay {*}$apb_outside -min 0 $apb_scan_input
  set_output_delay {*}$apb_outside -max $apb_scan $apb_scan_output
  set_output_delay {*}$apb_outside -min 0 $apb_scan_output
}

# clock crossings
# clk and pclk are asynchronous. Every crossing passes a two-stage
# synchronizer, and the request, acknowledge and held address and data of the
# APB handshake must arrive within one core period so that the handshake's
# latency stays as specified. Hold does not apply between unrelated clocks.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn reach only the clear pins of the reset synchronizers, which
# release on their own clocks. They are bounded like the crossings and have no
# hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan controls in the layout flow
# scan_en and test_mode change only in scan test, which shifts at 10 ns, and the
# sign-off modes hold them by case analysis (func) or time them at 10 ns
# (shift). In the flow they keep their hold checks, and their setup is bounded
# by the shift period's budget so that their trees do not load timing repair.
if {$mode eq "flow"} {
  set_max_delay 4000 -from [get_ports {scan_en test_mode}]
}
