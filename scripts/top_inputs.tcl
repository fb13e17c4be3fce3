# Each fabric and transport input's worst slack at one corner, timed as the
# top's own sign-off run times it: the top's netlist and SPEF from that run,
# the partitions' timing views, and the func mode of the top's SDC. A record
# of a run sets it beside flat timing's inputs.tsv; it is not a check.
# usage: TOP_RUN=build/signoff/pta_top-base VIEWS=build/flow CORNER=SS OUT=file.tsv \
#        sta -no_splash -exit scripts/top_inputs.tcl
set corner $::env(CORNER)
set top_dir $::env(TOP_RUN)
suppress_msg 1212
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
  }
}
set view [dict get {SS ss FF ff} $corner]
foreach level {pta_adapter pta_hub} {
  set lib $::env(VIEWS)/$level/views/${level}_$view.lib
  if {![file readable $lib]} {
    puts "no view $lib"
    exit 1
  }
  read_liberty $lib
}
foreach file [list $top_dir/layout/final.v $top_dir/parasitics/$corner.spef] {
  if {![file readable $file]} {
    puts "no $file"
    exit 1
  }
}
read_verilog $top_dir/layout/final.v
link_design pta_top
read_spef $top_dir/parasitics/$corner.spef
set_operating_conditions -analysis_type on_chip_variation
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/pta_top.sdc
set_propagated_clock [all_clocks]
# the SDC's set_load came after the first read
read_spef $top_dir/parasitics/$corner.spef
set out [open $::env(OUT) w]
puts $out "port\tsetup\thold"
foreach port [get_ports {fab_dn_valid fab_dn_data* fab_dn_last fab_up_ready fab_up_accept* tp*_tx_ready tp*_rx_valid tp*_rx_data* tp*_rx_sop*}] {
  puts $out [format "%s\t%.1f\t%.1f" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
exit 0
