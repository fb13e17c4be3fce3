# scan chains, stitched by location after global placement
# The flops of one clock are cut into as many chains as that clock has, by
# vertical bands of equal count, and each band is walked row by row in a
# serpentine from north to south. SDFH has only QN, so every chain inverts at
# each stage.
source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set band_row [ord::microns_to_dbu 2.0]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the net that a port buffer put behind an input port, or the port's own net
proc scan_input_net {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [lindex [lmap term [[$iterm getInst] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

proc output_net {iterm block name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# drive a scan output port from a chain's last flop, past its port buffer
proc drive_scan_output {block name net} {
  set port_net [port_net $block $name]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [lindex [lmap term [$buffer getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # The port has no buffer of its own: a new one goes beside the last flop,
    # and the detailed placement after this step gives it its legal place.
    set tie_net $port_net
    regexp {\[(\d+)\]} $name -> chain
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    # supplies: the power grid's connection rules ran before this cell existed
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
      }
    }
  }
  # remove the tie cell that held the port low
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
}

# scan flops by clock net
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict lappend flops [$clock getName] $inst
}

foreach chain_group $floorplan_chains {
  lassign $chain_group clock chains
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock net $clock"
  }
  set members [dict get $flops $clock]
  set count [llength $chains]

  # bands of equal count from west to east
  set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set size [expr {([llength $by_x] + $count - 1) / $count}]
  for {set band 0} {$band < $count} {incr band} {
    set part [lrange $by_x [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]

    # rows from north to south, alternate rows walked the other way
    set rows {}
    foreach item $part {
      dict lappend rows [expr {-([lindex $item 2] / $band_row)}] $item
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 1 [dict get $rows $row]]
      if {$flip} {
        set items [lreverse $items]
      }
      lappend order {*}[lmap item $items { lindex $item 0 }]
      set flip [expr {!$flip}]
    }

    # no chain may end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *sync_q1* [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set chain [lindex $chains $band]
    set previous [scan_input_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN] $block "[$inst getName]_scan"]
    }
    drive_scan_output $block "scan_out\[$chain\]" $previous
    puts "scan chain $chain on $clock: [llength $order] flops"
  }
}
