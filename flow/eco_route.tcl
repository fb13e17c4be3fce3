# timing ECO on the routed layout
# Repair after the tree works on estimated wires. On extracted routes the top
# missed hold at FF by up to 6 ps (an APB scan input) and setup at SS by 1 ps,
# so this round times the extracted routes at both corners, repairs what
# misses, and routes the touched nets again. The database before the round is
# kept beside the stage's own.
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_before_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_before_eco.spef
puts "before the round"
report_worst_slack -max
report_worst_slack -min

# cells, places and nets before the round
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

# The port buffers, kept through the repair after the tree, may be resized
# here. Cells are not removed at this point, so each port keeps one.
set port_buffers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend port_buffers [$inst getName]
  }
}

source $::env(FLOW_DIR)/dont_use.tcl
global_route -start_incremental
repair_timing -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -verbose
detailed_placement
foreach name $port_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port buffer $name was removed"
  }
  $inst setDoNotTouch 1
}

# nets whose pins were added, removed, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] place master
    if {$place eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      dict unset before $name
      continue
    }
    dict unset before $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
# what is left in before was removed
dict for {name record} $before {
  foreach net [lindex $record 2] {
    dict set touched $net 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO round: $rerouted nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_after_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_after_eco.spef
puts "after the round"
report_worst_slack -max
report_worst_slack -min
