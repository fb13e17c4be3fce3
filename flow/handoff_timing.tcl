foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set design [[ord::get_db_block] getName]

# constraints without drivers
# write_timing_model counts an input's driving cell into every arc from that
# input, so the view is written from a copy of the level's constraints with
# the set_driving_cell lines taken out.
set in [open $::env(HANDOFF_SDC)]
set text [read $in]
close $in
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$removed == 0} {
  error "$::env(HANDOFF_SDC) sets no driving cell, so the filter no longer matches it"
}
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set view_sdc $work/${design}_${corner}_view.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
# the loads come from the constraints, so the parasitics are read again after them
read_spef $::env(HANDOFF_SPEF)

write_sdc -no_timestamp $work/${design}_${corner}_view_read.sdc
set in [open $work/${design}_${corner}_view_read.sdc]
set read_back [read $in]
close $in
if {[regexp {set_driving_cell} $read_back]} {
  error "an input of $design still has a driving cell"
}

# timing view
set out $::env(HANDOFF_OUT)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# abstract
if {[info exists ::env(HANDOFF_LEF)]} {
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
}

# keep-out for the reference PLL
# The bloated abstract covers the whole outline on every layer it uses, the
# keep-out included, although the layout holds nothing there. Each such
# obstruction is cut into the parts south, north, west and east of the
# keep-out, so that the chip can place and route in it.
if {[info exists ::env(HANDOFF_LEF)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [expr {double([$block getDefUnits])}]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
  }
  if {$keepout eq ""} {
    error "$design has no placement blockage at the north-east corner of its die"
  }
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set result {}
  set obstructions 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
      set obstructions 0
    }
    if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      lappend result $line
      continue
    }
    if {$x1 <= $keep_x0 || $x0 >= $keep_x1 || $y1 <= $keep_y0 || $y0 >= $keep_y1} {
      lappend result $line
      continue
    }
    if {$x0 > $keep_x0 || $y0 > $keep_y0 || $x1 < $keep_x1 || $y1 < $keep_y1} {
      error "an obstruction of $lef reaches into the keep-out without covering it: $line"
    }
    foreach {a b c d} [list $x0 $y0 $x1 $keep_y0 $x0 $keep_y1 $x1 $y1 \
                            $x0 $keep_y0 $keep_x0 $keep_y1 $keep_x1 $keep_y0 $x1 $keep_y1] {
      if {$c > $a && $d > $b} {
        lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $a $b $c $d]
      }
    }
    incr cut
  }
  if {$cut == 0} {
    error "no obstruction of $lef covers the keep-out"
  }
  set file [open $lef w]
  puts -nonewline $file [join $result "\n"]
  close $file
  puts "keep-out: $cut obstructions cut around $keepout"
}
