# partition clock branches of cells
# The tree builder hangs a partition's clock gate on the trunk, whose long
# wires scale less from SS to FF than the short cell branches of the top's own
# registers, so the partition lands early at SS and late at FF against them.
# The gate is fed instead from a net near the root, through a chain of cells
# placed evenly along the way.
# CLOCK_BRANCHES: groups of partition instance, tap stage (counted from the
# clock port), cell and cell count.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_branch_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}
        && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

proc clock_branch_chain {tap_net sink master x0 y0 x1 y1 branch count} {
  set block [ord::get_db_block]
  set chain {}
  set from $tap_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_branch_${branch}_$index]
    set to [odb::dbNet_create $block clock_branch_net_${branch}_$index]
    $to setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $from
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $to
      }
    }
    set f [expr {($index + 1.0) / $count}]
    $buffer setLocation [expr {int($x0 + $f * ($x1 - $x0))}] [expr {int($y0 + $f * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend chain $buffer $to
    set from $to
  }
  $sink connect $from
  return $chain
}

proc clock_branch_remove {sink chain} {
  $sink disconnect
  foreach {buffer net} $chain {
    $buffer setDoNotTouch 0
  }
  foreach {buffer net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# The partition's registers stand its own insertion after its clock pin, which
# its slow view gives as the clock tree paths at a 20 ps slew. The chain's
# length is chosen so that they meet the mean clock arrival of the top's own
# registers at SS, as the placement estimate reads it.
proc clock_branch_arrival {pin} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_branch_target {inst} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DFF* $ref] || [string match SDF* $ref]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set top [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set view ""
  foreach lib $::env(SLOW_VIEWS) {
    if {[file tail $lib] eq "[[$inst getMaster] getName]_ss.lib"} {
      set view $lib
    }
  }
  if {$view eq ""} {
    error "clock branch: no slow view of [[$inst getMaster] getName]"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> values]} {
      error "clock branch: no $kind in $view"
    }
    lappend paths [lindex [split $values ,] 3]
  }
  set inside [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  puts [format "clock branch: top registers at %.1f ps, [$inst getName] registers %.1f ps after its clock pin" $top $inside]
  return [expr {$top - $inside}]
}

# a first chain for the automatic length
set CLOCK_BRANCH_FIRST 6

set branch 0
foreach {partition tap cell count} $::env(CLOCK_BRANCHES) {
  # the clock gate ahead of the partition's clock pin
  set inst [$block findInst $partition]
  if {$inst eq "NULL"} {
    error "clock branch: no instance $partition"
  }
  set net [[$inst findITerm clk] getNet]
  set gate ""
  while {$gate eq ""} {
    set driver [clock_branch_driver $net]
    if {$driver eq ""} {
      error "clock branch: no clock gate ahead of $partition/clk"
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      set gate $driver_inst
    } else {
      set net [[clock_branch_input $driver_inst] getNet]
    }
  }
  set sink [$gate findITerm CLK]
  set sink_net [$sink getNet]

  # the tree's stages from the gate up to the clock port
  set stages {}
  set net $sink_net
  set inversions 0
  while {1} {
    set driver [clock_branch_driver $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      error "clock branch: $master [$driver_inst getName] in the tree above [$gate getName]"
    }
    set stages [linsert $stages 0 [list $net $inversions $driver_inst]]
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[clock_branch_input $driver_inst] getNet]
  }
  if {[llength $stages] < $tap} {
    error "clock branch: only [llength $stages] stages above [$gate getName]"
  }
  lassign [lindex $stages [expr {$tap - 1}]] tap_net tap_inversions tap_driver
  if {$tap_inversions % 2} {
    error "clock branch: [$tap_net getName] has the opposite sense of [$sink_net getName]"
  }
  puts "clock branch: $partition from [$tap_net getName] (stage $tap of [llength $stages]) in place of [$sink_net getName], $count x $cell"

  # the chain, from the tap's driver to the gate
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "clock branch: no master $cell"
  }
  lassign [$tap_driver getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  $sink disconnect
  if {$count eq "auto"} {
    # a first chain, then one of the length that its delay per cell gives, and
    # a last correction from the two
    set count $CLOCK_BRANCH_FIRST
    set chain [clock_branch_chain $tap_net $sink $master $x0 $y0 $x1 $y1 $branch $count]
    set arrival [clock_branch_arrival [$inst getName]/clk]
    set target [clock_branch_target $inst]
    set tap_arrival [get_property [get_pins [$tap_driver getName]/Y] arrival_max_rise]
    set stage [expr {($arrival - $tap_arrival) / ($count + 1.0)}]
    foreach round {1 2} {
      set next [expr {max(1, $count + round(($target - $arrival) / $stage))}]
      puts [format "clock branch: $partition clk at %.1f ps with %d cells, %.1f ps wanted, so %d cells" $arrival $count $target $next]
      if {$next == $count} {
        break
      }
      clock_branch_remove $sink $chain
      set chain [clock_branch_chain $tap_net $sink $master $x0 $y0 $x1 $y1 $branch $next]
      set next_arrival [clock_branch_arrival [$inst getName]/clk]
      set measured [expr {abs($next_arrival - $arrival) / abs($next - $count)}]
      if {$measured > 1.0} {
        set stage $measured
      }
      set count $next
      set arrival $next_arrival
    }
  } else {
    clock_branch_chain $tap_net $sink $master $x0 $y0 $x1 $y1 $branch $count
  }
  puts "clock branch: $partition through $count x $cell"
  incr branch
}
global_connect
detailed_placement
