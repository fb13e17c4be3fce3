# final top: the base top's routed layout with the final adapters' views
# The final adapters' input pins take other slew limits than the base
# adapters', so nets of the base top into them can come near the new limits.
# This stage repairs those nets by inserting buffers only: every cell of the
# base top keeps its size, place and connections, apart from the net that a
# buffer splits. New cells are named final_eco_*. Fill follows this stage.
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

# partition input pins near their limits
# The router's extraction reads these slews some percent below sign-off's, so
# every final adapter input whose slew at SS comes within ECO_SLEW_MARGIN
# percent of its limit gets a buffer beside the pin.
set margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 10}]
set report $::env(RESULTS_DIR)/5_2_route_final_eco_slew.rpt
report_check_types -max_slew -max_count 2000 -corner WC -digits 4 > $report
set near {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(u_adapter\d+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
    continue
  }
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {$slack < $limit * $margin / 100.0 && [lsearch -exact $near $pin] < 0} {
    lappend near $pin
    puts "near its limit: $pin slew $slew limit $limit"
  }
}
close $file

global_route -start_incremental
set added {}
set index 0
foreach pin $near {
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name final_eco_$index -net_name final_eco_net_$index]
  lappend added [$block findInst [get_full_name $buffer]]
  incr index
}
puts "ECO: [llength $added] buffers added"

# legal places for the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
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
      incr rerouted
    }
  }
}
puts "ECO: $rerouted nets to route again"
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
