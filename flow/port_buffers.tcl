# port buffers
# Timing repair may fold a port's buffer into the logic behind it, which
# leaves the port driving or loading logic directly. Each buffer on a port
# net is marked so that repair keeps it.
# Placement's own sizing turns port buffers into hold delay cells (HB*), the
# smallest buffers allowed, and repair then removes them. Before the hold
# repair no delay cell belongs on a port net, so each is put back to the
# port buffer cell first.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
      $inst swapMaster $port_buffer
      incr swapped
    } elseif {![string match BUF* $master]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept kept, $swapped delay cells put back to [$port_buffer getName]"

# fast input buffers
# Inputs whose setup at SS and hold at FF leave only a narrow window get a
# faster buffer, so that less of the window goes to the buffer at SS. Hold
# repair then adds what FF needs ahead of it.
if {[info exists ::env(FAST_INPUT_PORTS)]} {
  set fast_buffer [[ord::get_db] findMaster $::env(FAST_INPUT_BUFFER)]
  set fast 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set name [$bterm getName]
    if {![llength [lmap pattern $::env(FAST_INPUT_PORTS) { if {[string match $pattern $name]} { set pattern } else continue }]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        $inst swapMaster $fast_buffer
        $inst setDoNotTouch 1
        incr fast
      }
    }
  }
  puts "port buffers: $fast inputs on [$fast_buffer getName]"
}
