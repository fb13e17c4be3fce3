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
    set from $to
  }
  $sink connect $from
  incr branch
}
global_connect
detailed_placement
