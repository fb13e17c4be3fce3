# run by flat_timing.sh, one corner a session
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_DIR)
set adapter_dir $::env(FLAT_ADAPTER_DIR)
set hub_dir $::env(FLAT_HUB_DIR)
set report_dir $::env(FLAT_OUT)/$corner
set with_parasitics [expr {$::env(FLAT_PARASITICS) ne "none"}]
set with_tree [expr {$::env(FLAT_CLOCKS) ne "ideal"}]
set adapters {u_adapter0 u_adapter1 u_adapter2 u_adapter3}
set partitions [concat $adapters u_hub]
set problems {}

file mkdir $report_dir
set summary [open $::env(FLAT_OUT)/$corner.txt w]

proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc fail {message} {
  say "FLAT TIMING $::corner FAIL: $message"
  exit 1
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc level_of {object} {
  set level top
  regexp {^(u_adapter\d|u_hub)/} [get_full_name $object] -> level
  return $level
}

# libraries
# The kit's Liberty has timing groups on output pins, and the reader warns of
# each of them.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# netlists, linked flat
foreach dir [list $adapter_dir $hub_dir $top_dir] {
  if {![file readable $dir/layout/final.v]} {
    fail "no netlist $dir/layout/final.v"
  }
  read_verilog $dir/layout/final.v
}
link_design pta_top

# A module or cell that is not found links as an empty box with a warning
# only, so both are looked for here.
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to a netlist"
  }
}
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  fail "[llength $boxes] instances without a library cell, such as [lindex $boxes 0]"
}

# parasitics, each partition's once for every instance
set spefs [list {} $top_dir/parasitics/$corner.spef]
foreach instance $adapters {
  lappend spefs $instance $adapter_dir/parasitics/$corner.spef
}
lappend spefs u_hub $hub_dir/parasitics/$corner.spef

proc read_parasitics {spefs} {
  foreach {instance spef} $spefs {
    if {![file readable $spef]} {
      fail "no parasitics $spef"
    }
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

if {$with_parasitics} {
  read_parasitics $spefs
}

# analysis, as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# constraints
# The port budgets count from the mean register arrival, which the SDC takes
# from the propagated tree. Flat, that mean covers the partitions' registers
# too, where the top's own sign-off sees only the top's.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $with_tree
if {![file readable $::env(FLAT_SDC)]} {
  fail "no constraints $::env(FLAT_SDC)"
}
read_sdc $::env(FLAT_SDC)
if {$with_tree} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]

# The SRAM views are typical only and carry 10% instead of the SDC's 5%. The
# early check derate is raised too, since the timer would otherwise shrink the
# hold margin to 45 ps instead of growing it to 55.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams
set_timing_derate -cell_check -early 1.10 $srams
set_timing_derate -cell_check -late 1.10 $srams

# The SDC's set_load came after the parasitics, which only a second read takes
# into account. Reading the top's alone again drops the partitions' share of
# the nets that cross their pins.
if {$with_parasitics} {
  read_parasitics $spefs
}

# constraint coverage
# rst_n and presetn have no input delay, as their set_max_delay bounds them,
# so that check is left to the top's own sign-off.
with_output_to_variable report { check_setup -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks }
set report [string trim $report]
if {$report ne ""} {
  puts $report
  lappend problems "check_setup: [lindex [split $report \n] 0]"
}

# annotation, where a driver without a load needs no parasitics
if {$with_parasitics} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+} $report]} {
    fail "the parasitic annotation report could not be read"
  }
  set unannotated {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  puts "loaded drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 9]"
  if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] loaded drivers without parasitics"
  }
}

# start and end points by level
set starts {}
set ends {}
foreach pin [all_registers -clock_pins] {
  dict lappend starts [level_of $pin] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend ends [level_of $pin] $pin
}
foreach level [concat top $partitions] {
  if {![dict exists $starts $level] || ![dict exists $ends $level]} {
    fail "no register in $level"
  }
}
set adapter_ends [concat {*}[lmap instance $adapters { dict get $ends $instance }]]

proc boundary {instances direction} {
  get_pins -of_objects [get_cells $instances] -filter "direction == $direction"
}
set adapter_inputs [boundary $adapters input]
set adapter_outputs [boundary $adapters output]
set hub_inputs [boundary u_hub input]
set hub_outputs [boundary u_hub output]
set partition_inputs [concat $adapter_inputs $hub_inputs]
set partition_outputs [concat $adapter_outputs $hub_outputs]

set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set transport_inputs [get_ports -filter "direction == input" tp*]
set transport_outputs [get_ports -filter "direction == output" tp*]
set named [concat $fabric_inputs $fabric_outputs $transport_inputs $transport_outputs [get_ports {clk pclk}]]
set other_inputs [lmap port [all_inputs] { if {$port in $named} continue; set port }]
set other_outputs [lmap port [all_outputs] { if {$port in $named} continue; set port }]

# Every path into or out of a partition starts or ends at one of its
# registers, since every partition port is registered inside. Each class is
# found from its narrow side, because a search from every register of four
# adapters takes minutes, and two -through lists on one net find nothing.
set classes [list \
  whole {whole design} [list {}] \
  top_to_partitions {top to partitions} [list [list -from [dict get $starts top] -through $partition_inputs]] \
  partitions_to_top {partitions to top} [list [list -through $partition_outputs -to [dict get $ends top]]] \
  hub_to_adapters {hub to adapters} [list [list -through $hub_outputs -to $adapter_ends]] \
  adapters_to_hub {adapters to hub} [list [list -through $adapter_outputs -to [dict get $ends u_hub]]] \
  fabric {fabric ports} [list [list -from $fabric_inputs -through $hub_inputs] [list -through $hub_outputs -to $fabric_outputs]] \
  transport {transport ports} [list [list -from $transport_inputs -through $adapter_inputs] [list -through $adapter_outputs -to $transport_outputs]] \
  other_ports {other ports} [list [list -from $other_inputs -through $partition_inputs] [list -through $partition_outputs -to $other_outputs]] \
]

# worst slack by class
proc worst {side queries} {
  set found {}
  foreach query $queries {
    foreach path [find_timing_paths -path_delay $side {*}$query -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {![llength $found] || $slack < [lindex $found 0]} {
        set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $found
}

set results {}
foreach {key label queries} $classes {
  set file $report_dir/$key.rpt
  close [open $file w]
  foreach {side check} {max setup min hold} {
    set path [worst $side $queries]
    dict set results $label $check $path
    if {$key ne "whole" && [llength $path]} {
      if {![dict exists $results {every crossing} $check] || [lindex $path 0] < [lindex [dict get $results {every crossing} $check] 0]} {
        dict set results {every crossing} $check $path
      }
    }
    set count [expr {$key eq "whole" ? 10 : 5}]
    foreach query $queries {
      report_checks -path_delay $side {*}$query -group_path_count $count -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    }
  }
}
puts [format "total negative slack, setup %.1f ps, hold %.1f ps" [total_negative_slack -max] [total_negative_slack -min]]

say "$corner worst slack, ps (paths in $report_dir)"
say [format "%-17s %-5s %8s  %s" paths check slack "start -> end"]
set labels [list {whole design} {every crossing}]
foreach {key label queries} [lrange $classes 3 end] {
  lappend labels $label
}
foreach label $labels {
  set shown $label
  foreach check {setup hold} {
    set path [expr {[dict exists $results $label $check] ? [dict get $results $label $check] : ""}]
    if {![llength $path]} {
      say [format "%-17s %-5s %8s" $shown $check none]
      lappend problems "no $check path for $label"
    } else {
      lassign $path slack start end
      say [format "%-17s %-5s %8.1f  %s -> %s" $shown $check $slack $start $end]
      if {$slack < 0 && $label in {{whole design} {every crossing}}} {
        lappend problems [format "%s %s %.1f ps" $label $check $slack]
      }
    }
    set shown ""
  }
}

# register clock arrivals by level, without the SRAMs
# With ideal clocks they mean nothing, so they are left out. A partition's
# mean may stand at most 10% of the period from the top's, and an adapter's
# from the hub's, because the partition budgets give each side of a link 45%
# and leave that 10% for the channel, its buffers and the skew between the two
# registers.
if {[info exists ::env(FLAT_MAX_SKEW_PS)]} {
  set max_offset $::env(FLAT_MAX_SKEW_PS)
} else {
  set max_offset [expr {0.10 * $period}]
}
if {$with_tree} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend problems "no clock arrival at [get_full_name $pin]"
      continue
    }
    set time [expr {($early + $late) / 2.0}]
    dict lappend arrivals [level_of $pin] $time
    dict lappend arrivals all $time
  }

  if {![dict exists $arrivals top] || ![dict exists $arrivals u_hub]} {
    fail "no register of the top or the hub on clk"
  }
  set top_mean [mean [dict get $arrivals top]]
  set hub_mean [mean [dict get $arrivals u_hub]]

  # A partition's clock pin is timed at the cells that its clk net feeds
  # inside, since a hierarchical pin has no arrival of its own.
  set pin_arrivals {}
  foreach instance $partitions {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"] {
      lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $times]} {
      fail "no clock arrival inside $instance/clk"
    }
    dict set pin_arrivals $instance [format %.1f [mean $times]]
  }

  say [format "register clock arrival on clk, ps (limit %.1f from the top, adapters from the hub)" $max_offset]
  say [format "%-11s %9s %8s %8s %8s %8s %9s %9s" level registers min mean max "clk pin" "from top" "from hub"]
  foreach level [concat top $partitions all] {
    if {![dict exists $arrivals $level]} {
      lappend problems "no register on clk in $level"
      continue
    }
    set times [dict get $arrivals $level]
    set level_mean [mean $times]
    set from_top [expr {$level_mean - $top_mean}]
    set from_hub [expr {$level_mean - $hub_mean}]
    say [format "%-11s %9d %8.1f %8.1f %8.1f %8s %9.1f %9s" $level [llength $times] [tcl::mathfunc::min {*}$times] \
      $level_mean [tcl::mathfunc::max {*}$times] [expr {[dict exists $pin_arrivals $level] ? [dict get $pin_arrivals $level] : ""}] \
      $from_top [expr {[string match u_adapter* $level] ? [format %.1f $from_hub] : ""}]]
    if {$level in $partitions && abs($from_top) > $max_offset} {
      lappend problems [format "%s registers %.1f ps from the top's" $level $from_top]
    }
    if {[string match u_adapter* $level] && abs($from_hub) > $max_offset} {
      lappend problems [format "%s registers %.1f ps from the hub's" $level $from_hub]
    }
  }
  say [format "port delays count from the mean of all levels, %.1f ps from the top's own mean that the top's sign-off takes" \
    [expr {[mean [dict get $arrivals all]] - $top_mean}]]
}

# each fabric and transport input's worst slack, ps, for the record of a run
set inputs [open $report_dir/inputs.tsv w]
puts $inputs "port\tsetup\thold"
foreach port [get_ports {fab_dn_valid fab_dn_data* fab_dn_last fab_up_ready fab_up_accept* tp*_tx_ready tp*_rx_valid tp*_rx_data* tp*_rx_sop*}] {
  puts $inputs [format "%s\t%.1f\t%.1f" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $inputs

# verdict
set scope [expr {$with_parasitics ? "with parasitics" : "without parasitics"}]
if {!$with_tree} {
  append scope ", ideal clocks"
}
if {!$with_parasitics || !$with_tree} {
  lappend problems "a trial, not a sign-off figure"
}
if {[llength $problems]} {
  say "FLAT TIMING $corner FAIL ($scope): [join $problems {; }]"
  exit 1
}
set whole [dict get $results {whole design}]
set crossing [dict get $results {every crossing}]
say [format "FLAT TIMING %s PASS (%s): setup %.1f ps, hold %.1f ps, across partition pins %.1f and %.1f ps, level means within %.1f ps" \
  $corner $scope [lindex [dict get $whole setup] 0] [lindex [dict get $whole hold] 0] \
  [lindex [dict get $crossing setup] 0] [lindex [dict get $crossing hold] 0] $max_offset]
exit 0
