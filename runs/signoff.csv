name,figure,value
pta_adapter-base,bench_cycles_per_posted_write,35.94
pta_adapter-base,bench_grant_to_first_word_cycles,7
pta_adapter-base,cell_area_um2,4665.28
pta_adapter-base,core_area_um2,13449
pta_adapter-base,die_area_um2,13956.2
pta_adapter-base,excepted_endpoints,1132
pta_adapter-base,exceptions,5
pta_adapter-base,hold_slack_ns,0.013875
pta_adapter-base,max_delays_ns,8.71104
pta_adapter-base,period_ns,0.8888
pta_adapter-base,power_mw,37.7138
pta_adapter-base,setup_slack_ns,0.01574
pta_adapter-base,synth_cells,26491
pta_adapter-base,timed_endpoints,24518
pta_adapter-base,wire_length_um,208096
pta_hub-base,bench_cycles_per_posted_write,35.94
pta_hub-base,bench_grant_to_first_word_cycles,7
pta_hub-base,cell_area_um2,4679.01
pta_hub-base,core_area_um2,21378.5
pta_hub-base,die_area_um2,22271.7
pta_hub-base,excepted_endpoints,0
pta_hub-base,exceptions,4
pta_hub-base,hold_slack_ns,0.009217
pta_hub-base,period_ns,0.8888
pta_hub-base,power_mw,51.4528
pta_hub-base,setup_slack_ns,0.016128
pta_hub-base,synth_cells,21093
pta_hub-base,timed_endpoints,28042
pta_hub-base,wire_length_um,442413
pta_top-base,bench_cycles_per_posted_write,35.94
pta_top-base,bench_grant_to_first_word_cycles,7
pta_top-base,cell_area_um2,3030.26
pta_top-base,core_area_um2,133677
pta_top-base,die_area_um2,135432
pta_top-base,excepted_endpoints,380
pta_top-base,exceptions,10
pta_top-base,hold_slack_ns,0.007158
pta_top-base,max_delays_ns,0.8888
pta_top-base,period_ns,0.8888
pta_top-base,power_mw,209.641
pta_top-base,setup_slack_ns,0.009384
pta_top-base,synth_cells,14605
pta_top-base,timed_endpoints,26170
pta_top-base,wire_length_um,400541
