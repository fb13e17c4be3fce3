# a partition's abstract for the top: LEF and one corner's timing view
# The view is written from the level's own SDC read without drivers, since the
# driver would otherwise be counted into every arc, and with one corner loaded
# per session so that no corner's delays leak into another's view.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef

set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# Supply pins in pieces. Each M6 strap of the partition's grid is one pin shape
# of the full width, and the top's IR analysis feeds a partition's current in
# at the middle of each of its supply pin shapes, which put the whole
# partition's current into one point a strap. The straps are cut into abutting
# pieces of about the top's M7 strap pitch, so that the current enters along
# the whole strap as it does in the layout; the pieces cover what the strap
# covered, no more and no less.
proc cut_supply_pins {path piece} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set pin ""
  set use ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set use ""
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line -> kind]} {
      set use $kind
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
      set use ""
    }
    if {$use ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      set long [expr {max($width, $height)}]
      set count [expr {max(1, int(round($long / $piece)))}]
      for {set index 0} {$index < $count} {incr index} {
        if {$width >= $height} {
          set a [expr {$x0 + $width * $index / $count}]
          set b [expr {$index == $count - 1 ? $x1 : $x0 + $width * ($index + 1) / $count}]
          lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $a $y0 $b $y1]
        } else {
          set a [expr {$y0 + $height * $index / $count}]
          set b [expr {$index == $count - 1 ? $y1 : $y0 + $height * ($index + 1) / $count}]
          lappend out [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $a $x1 $b]
        }
      }
      incr cut
      continue
    }
    lappend out $line
  }
  if {$cut == 0} {
    error "no supply pin shape found in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "supply pins: $cut shapes cut into pieces of about $piece um"
}

if {$::env(VIEW_CORNER) eq "ss"} {
  cut_supply_pins $views/$::env(DESIGN_NAME).lef 10.8
}
