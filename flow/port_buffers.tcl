# port buffers
# Timing repair may fold a port's buffer into the logic behind it, which
# leaves the port driving or loading logic directly. Each buffer on a port
# net is marked so that repair keeps it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
