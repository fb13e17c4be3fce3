foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The constraints take their mode from SIGNOFF_MODE, as at sign-off, and the
# port budgets count from the built tree's mean arrival.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift"
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
