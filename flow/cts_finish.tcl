# SRAM clock pins
# Each SRAM gets a buffer of its own, beside its clock pin, on the net that
# feeds the nearest leaf buffer of the register tree, so that it is clocked
# with the registers around it. Hung on a leaf net itself, its pin's load
# slowed that leaf's edges past the clock slew limit.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    continue
  }
  set registers 0
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] isCore]} {
      incr registers
    }
  }
  if {$registers} {
    lassign [$inst getLocation] x y
    lappend leaves [list [$input getNet] $master $x $y]
  }
}

set index 0
foreach {name root} $::macro_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf net master leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for $name"
  }
  lassign $best parent master
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $parent
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "$name clk from [$parent getName] through [$buffer getName]"
  incr index
}
detailed_placement

source $::env(FLOW_DIR)/port_buffers.tcl

# partition clock gates on branches of cells (the top only)
if {[info exists ::env(CLOCK_BRANCHES)]} {
  source $::env(FLOW_DIR)/clock_branch.tcl
}

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
source $::env(FLOW_DIR)/dont_use.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
