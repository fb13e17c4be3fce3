# partition clock branches of cells
# Each partition's clock gate is fed through a chain of cells placed evenly
# along the way from a tap, so that the partition's registers meet the mean
# arrival of the top's own registers. A gate that flow/cts_prepare.tcl held
# out of the tree taps the tree net chosen below; any other taps the stage
# given.
# CLOCK_BRANCHES: groups of partition instance, tap stage (counted from the
# clock port), cell and cell count (or auto).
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
proc clock_branch_estimate {} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc clock_branch_arrival {pin} {
  clock_branch_estimate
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
  set early [expr {[info exists ::env(CLOCK_BRANCH_EARLY)] ? $::env(CLOCK_BRANCH_EARLY) : 0.0}]
  puts [format "clock branch: top registers at %.1f ps, [$inst getName] registers %.1f ps after its clock pin" $top $inside]
  return [expr {$top - $inside - $early}]
}

# a first chain for the automatic length, and the longest wire between two
# cells of a chain (um)
set CLOCK_BRANCH_FIRST 6
set CLOCK_BRANCH_SPACING [expr {[info exists ::env(CLOCK_BRANCH_SPACING)] ? $::env(CLOCK_BRANCH_SPACING) : 60}]

# A chain's reach by a first guess: 55 ps a cell at SS, one cell for every
# wire length step and 35 ps through the gate.
proc clock_branch_reach {arrival from to} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  set cells [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($units) / $::CLOCK_BRANCH_SPACING)))}]
  return [expr {$arrival + 55.0 * $cells + 35.0}]
}

# the gate that drives a partition's clock pin
proc clock_branch_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [clock_branch_driver $net]
    if {$driver eq ""} {
      error "clock branch: no clock gate ahead of [$inst getName]/clk"
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return $driver_inst
    }
    set net [[clock_branch_input $driver_inst] getNet]
  }
}

# Root pad. A gate held out of the tree that no chain from the root reaches in
# time would leave its partition late against the top's registers, so the
# top's tree is moved later by cells between the root buffer and the tree,
# and the chains tap ahead of them. A gate 510 um from the clock port needs
# about five cells of chain, and the top's registers were then 110 ps early.
set ::CLOCK_BRANCH_SPACING $CLOCK_BRANCH_SPACING
set pad_cells 0
set pad_net ""
foreach round {1 2 3} {
  if {![llength $::gate_clock_pins]} {
    break
  }
  set root_net [$block findNet [lindex $::gate_clock_pins 1]]
  set root ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "clock branch: no root buffer on [$root_net getName]"
  }
  set root_output ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_output $iterm
    }
  }
  clock_branch_estimate
  set root_arrival [get_property [get_pins [$root getName]/[[$root_output getMTerm] getName]] arrival_max_rise]
  set late 0.0
  foreach {partition tap cell count} $::env(CLOCK_BRANCHES) {
    set inst [$block findInst $partition]
    set gate [clock_branch_gate $inst]
    if {[lsearch -exact $::gate_clock_pins [$gate getName]] < 0} {
      continue
    }
    set late [expr {max($late, [clock_branch_reach $root_arrival $root $gate] - [clock_branch_target $inst])}]
  }
  puts [format "clock branch: the latest gate is reached %.1f ps after its wanted time with %d pad cells" $late $pad_cells]
  if {$late <= 10.0} {
    break
  }
  # one more cell a round ahead of the tree, or as many as the lateness asks
  set more [expr {max(1, int(ceil($late / 35.0)))}]
  set tree_net [expr {$pad_net eq "" ? [$root_output getNet] : $pad_net}]
  set master [$db findMaster BUFx12f_ASAP7_75t_R]
  lassign [$root getLocation] x y
  for {set index 0} {$index < $more} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_pad_$pad_cells]
    set net [odb::dbNet_create $block clock_pad_net_$pad_cells]
    $net setSigType CLOCK
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tree_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set tree_net $net
    incr pad_cells
  }
  set pad_net $tree_net
}
detailed_placement

set branch 0
set chains {}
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

  # A gate held out of the tree taps the tree net that lets a chain of the
  # fewest cells reach the partition's clock pin in time.
  set held [lsearch -exact $::gate_clock_pins [$gate getName]]
  if {$held >= 0} {
    set root_name [lindex $::gate_clock_pins [expr {$held + 1}]]
    clock_branch_estimate
    set wanted [clock_branch_target $inst]
    set best ""
    set best_arrival -inf
    set soonest ""
    set soonest_reach inf
    foreach candidate [$block getInsts] {
      set master [[$candidate getMaster] getName]
      if {[string match clock_branch_* [$candidate getName]] ||
          !([string match BUF* $master] || [string match INV* $master])} {
        continue
      }
      set output ""
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set output $iterm
        }
      }
      if {$output eq ""} {
        continue
      }
      # the clock's own sense, on the tree of the held net
      set inversions [string match INV* $master]
      set net [[clock_branch_input $candidate] getNet]
      while {$net ne "NULL" && [$net getName] ne $root_name} {
        set driver [clock_branch_driver $net]
        if {$driver eq ""} {
          break
        }
        set up [$driver getInst]
        set up_master [[$up getMaster] getName]
        if {![string match BUF* $up_master] && ![string match INV* $up_master]} {
          break
        }
        if {[string match INV* $up_master]} {
          incr inversions
        }
        set net [[clock_branch_input $up] getNet]
      }
      if {$net eq "NULL" || [$net getName] ne $root_name || $inversions % 2} {
        continue
      }
      set arrival [get_property [get_pins [$candidate getName]/[[$output getMTerm] getName]] arrival_max_rise]
      set reach [clock_branch_reach $arrival $candidate $gate]
      if {$reach <= $wanted && $arrival > $best_arrival} {
        set best $output
        set best_arrival $arrival
      }
      if {$reach < $soonest_reach} {
        set soonest $output
        set soonest_reach $reach
      }
    }
    if {$best eq ""} {
      if {$soonest eq ""} {
        error "clock branch: no tree net for [$gate getName]"
      }
      puts [format "clock branch: no tree net reaches [$gate getName] in time, the soonest by %.1f ps" $soonest_reach]
      set best $soonest
    }
    set sink_net [$best getNet]
    $sink connect $sink_net
  }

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
  if {$held >= 0} {
    set tap [llength $stages]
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
    # A first chain, then one of the length that its delay per cell gives, and
    # a last correction from the two. No chain is so short that one cell
    # drives more than the longest wire, since such a chain only gets slower.
    set units [[$db getTech] getDbUnitsPerMicron]
    set shortest [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($units) / $CLOCK_BRANCH_SPACING))}]
    set count [expr {$held >= 0 ? max(1, $shortest) : max($CLOCK_BRANCH_FIRST, $shortest)}]
    set chain [clock_branch_chain $tap_net $sink $master $x0 $y0 $x1 $y1 $branch $count]
    set arrival [clock_branch_arrival [$inst getName]/clk]
    set target [clock_branch_target $inst]
    set tap_arrival [get_property [get_pins [$tap_driver getName]/Y] arrival_max_rise]
    set stage [expr {($arrival - $tap_arrival) / ($count + 1.0)}]
    foreach round {1 2} {
      set next [expr {max(1, $shortest, $count + round(($target - $arrival) / $stage))}]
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
    set chain [clock_branch_chain $tap_net $sink $master $x0 $y0 $x1 $y1 $branch $count]
  }
  puts "clock branch: $partition through $count x $cell"
  lappend chains [list $inst $sink $chain $master $x1 $y1 $branch]
  incr branch
}

proc clock_branch_append {sink master name x y} {
  set block [ord::get_db_block]
  set from [$sink getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set to [odb::dbNet_create $block clock_branch_net_$name]
  $to setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $from
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $to
    }
  }
  $sink disconnect
  $sink connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# Last trim, once every chain loads the tree. The chains that tap the tree
# slow it, which moved the top's registers 46 ps later after the first
# chains were set, so each chain gets or loses cells at its gate's end, each
# about 22 ps at SS.
clock_branch_estimate
foreach entry $chains {
  lassign $entry inst sink chain master x y branch
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set wanted [clock_branch_target $inst]
  set extra [expr {int(round(($wanted - $arrival) / 22.0))}]
  set extra [expr {max($extra, 1 - [llength $chain] / 2)}]
  for {set index 0} {$index < $extra} {incr index} {
    clock_branch_append $sink $master clock_branch_${branch}_trim_$index $x $y
  }
  for {set index 0} {$index < -$extra} {incr index} {
    lassign [lrange $chain end-1 end] buffer net
    set chain [lrange $chain 0 end-2]
    set from [lindex $chain end]
    $sink disconnect
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $sink connect $from
  }
  puts [format "clock branch: [$inst getName] clk at %.1f ps, %.1f ps wanted, trimmed by %d cells" $arrival $wanted $extra]
}
# The cell that drives each gate takes the size that brings its partition
# nearest its wanted time. A small extra cell was no use for this: a BUFx2
# there added 32 ps at SS.
set sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
foreach entry $chains {
  lassign $entry inst sink chain master x y branch
  set last [[clock_branch_driver [$sink getNet]] getInst]
  set best_size [[$last getMaster] getName]
  set best_miss inf
  foreach size $sizes {
    set size_master [$db findMaster $size]
    if {$size_master eq "NULL"} {
      continue
    }
    $last setDoNotTouch 0
    $last swapMaster $size_master
    $last setDoNotTouch 1
    clock_branch_estimate
    set miss [expr {abs([get_property [get_pins [$inst getName]/clk] arrival_max_rise] - [clock_branch_target $inst])}]
    if {$miss < $best_miss} {
      set best_size $size
      set best_miss $miss
    }
  }
  $last setDoNotTouch 0
  $last swapMaster [$db findMaster $best_size]
  $last setDoNotTouch 1
  puts [format "clock branch: [$inst getName] gate driven by $best_size, %.1f ps from its wanted time" $best_miss]
}
clock_branch_estimate
foreach entry $chains {
  set inst [lindex $entry 0]
  puts [format "clock branch: [$inst getName] clk at %.1f ps, %.1f ps wanted" \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [clock_branch_target $inst]]
}
global_connect
detailed_placement
