# tree estimates on M5, where the trunks run
set_wire_rc -clock -layer M5

# own-logic region
# Cells outside the region's group may not stand inside it, so with the region
# in place the tree's leaf buffers and the hold buffers for the top's own
# registers were all pushed to the free lane at its edge, up to 90 um from
# their loads, and leaf slew reached 93 ps at TT. The region has done its work
# once placement is legal, so it is removed before the tree is built.
set block [ord::get_db_block]
set group [$block findGroup own_logic]
if {$group ne "NULL"} {
  odb::dbGroup_destroy $group
}
set region [$block findRegion own_logic]
if {$region ne "NULL"} {
  odb::dbRegion_destroy $region
}

# SRAM clock pins
# The SRAMs leave the clock net while the tree is built and join its leaves
# afterwards. Left on the net, they get a macro tree of their own and are
# clocked well ahead of the registers that they exchange data with, which
# costs hold buffers on every SRAM input.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match $::env(TREE_LEAF_MACROS) [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "SRAM clock pins held out of the tree: [expr {[llength $::macro_clock_pins] / 2}]"

# partition clock gates
# A partition's gate leaves the clock net while the tree is built and is fed
# afterwards from near the root (flow/clock_branch.tcl). Left on the net, it
# counts with the partition's own insertion, so the builder delayed every
# register of the top to meet the partitions' registers, 820 ps at SS, and the
# derate on that latency closed the fabric and transport windows.
set ::gate_clock_pins {}
if {[info exists ::env(CLOCK_BRANCHES)]} {
  foreach {partition tap cell count} $::env(CLOCK_BRANCHES) {
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      error "no instance $partition"
    }
    set net [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "no clock gate drives $partition/clk"
    }
    set iterm [$gate findITerm CLK]
    lappend ::gate_clock_pins [$gate getName] [[$iterm getNet] getName]
    $iterm disconnect

    # The placer keeps the gate by its enable logic, up to 400 um from the
    # partition, and the gate's own output then drove that wire. It stands
    # beside the partition's clock pin instead.
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
}
puts "partition clock gates held out of the tree: [expr {[llength $::gate_clock_pins] / 2}]"
