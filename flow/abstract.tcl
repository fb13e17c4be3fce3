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
