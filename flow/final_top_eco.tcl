# final top: the base top's routed layout with the final adapters' views
# The final adapters' pins take other slew limits and drive strengths than the
# base adapters', and their inputs other hold times, so nets of the base top
# at them can break the new limits. This stage repairs those nets by inserting
# buffers only: every cell of the base top keeps its size, place and
# connections, apart from the nets that a buffer splits. New cells are named
# final_eco_*. Fill follows this stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
write_def $::env(RESULTS_DIR)/5_2_route_base.def

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_before_final_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_before_final_eco.spef
puts "before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set added {}

# partition inputs near their slew limits
# The router's extraction reads these slews some percent below sign-off's, so
# every final adapter input whose slew at SS comes within ECO_SLEW_MARGIN
# percent of its limit is driven from a buffer beside it. An output near its
# limit is only reported: a buffer after it would drive the base top's cells
# that it loads, which the frozen netlist check counts as changed (run 023,
# sts_dllp_rx_data[26] of adapter 0), so its slew is left to sign-off.
set margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 15}]
set report $::env(RESULTS_DIR)/5_2_route_final_eco_slew.rpt
report_check_types -max_slew -max_count 2000 -corner WC -digits 4 > $report
set near {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(u_adapter\d+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
    continue
  }
  if {$slack < $limit * $margin / 100.0 && [lsearch -exact $near $pin] < 0} {
    lappend near $pin
    puts "near its slew limit: $pin slew $slew limit $limit"
  }
}
close $file
set index 0
foreach pin $near {
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  if {![$iterm isInputSignal]} {
    puts "output left unbuffered: $pin"
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend added [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin] -location $place \
    -buffer_name final_eco_slew_$index -net_name final_eco_slew_net_$index]
  incr index
}

# hold into the final adapters
# The final adapters' inputs can ask for more hold than the base adapters'
# (tp_tx_ready: the top's routed paths missed by up to 7.9 ps at FF in the
# final top's sign-off run at 303e388, where the router's view read -1.4 ps).
# Every final adapter input within ECO_HOLD_MARGIN ps of a hold miss at FF
# gets one cell beside it: an HB1xp67 (about 12 ps at FF and 28 to 39 ps at
# SS) where it needs more than 12 ps, a BUFx2 otherwise. With an HB1xp67 on
# each, tp3_tx_ready, which the router's view read 0.3 ps inside the margin,
# missed setup at SS by 6.4 ps in flat timing and kept 21.9 ps of hold at FF.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_FINAL_HOLD_MARGIN] ? $::env(ECO_FINAL_HOLD_MARGIN) : 8}]
set report $::env(RESULTS_DIR)/5_2_route_final_eco_hold.rpt
report_checks -path_delay min -corner BC -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin -format end > $report
set short {}
set short_slack [dict create]
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(u_adapter\d+/\S+)\s+(?:\(\S+\)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin required arrival slack]
      && [lsearch -exact $short $pin] < 0} {
    lappend short $pin
    dict set short_slack $pin $slack
    puts "near a hold miss: $pin slack $slack"
  }
}
close $file
set index 0
foreach pin $short {
  lassign [split $pin /] inst_name term_name
  lassign [[[$block findInst $inst_name] findITerm $term_name] getAvgXY] found x y
  set pad [expr {[dict get $short_slack $pin] < $hold_margin - 12.0 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  puts "hold pad on $pin: $pad"
  lappend added [insert_buffer -buffer_cell $pad -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name final_eco_hold_$index -net_name final_eco_hold_net_$index]
  incr index
}
set added [lmap inst $added { $block findInst [get_full_name $inst] }]
puts "ECO: [llength $added] cells added"

# legal places for the new cells only
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# new routes for the split nets
# Buffer insertion has already taken the detailed wires off the nets that it
# split; the loop catches any that kept theirs.
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets of the new cells to route"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_final_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_after_final_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_after_final_eco.spef
puts "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_2_route.odb
