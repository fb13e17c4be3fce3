name,figure,value
pta_adapter-base,bench_cycles_per_posted_write,35.94
pta_adapter-base,bench_grant_to_first_word_cycles,7
pta_adapter-base,cell_area_um2,4588.18
pta_adapter-base,core_area_um2,13449
pta_adapter-base,die_area_um2,13956.2
pta_adapter-base,excepted_endpoints,1078
pta_adapter-base,exceptions,5
pta_adapter-base,hold_slack_ns,0.012827
pta_adapter-base,max_delays_ns,8.71104
pta_adapter-base,period_ns,0.8888
pta_adapter-base,power_mw,37.6036
pta_adapter-base,setup_slack_ns,0.031786
pta_adapter-base,synth_cells,26577
pta_adapter-base,timed_endpoints,24518
pta_adapter-base,wire_length_um,207550
pta_adapter-final,bench_cycles_per_posted_write,35.94
pta_adapter-final,bench_grant_to_first_word_cycles,7
pta_adapter-final,cell_area_um2,4747.54
pta_adapter-final,core_area_um2,13449
pta_adapter-final,die_area_um2,13956.2
pta_adapter-final,excepted_endpoints,1096
pta_adapter-final,exceptions,5
pta_adapter-final,hold_slack_ns,0.01309
pta_adapter-final,max_delays_ns,8.71104
pta_adapter-final,period_ns,0.8888
pta_adapter-final,power_mw,38.0068
pta_adapter-final,setup_slack_ns,0.013345
pta_adapter-final,synth_cells,27562
pta_adapter-final,timed_endpoints,25286
pta_adapter-final,wire_length_um,215538
pta_hub-base,bench_cycles_per_posted_write,35.94
pta_hub-base,bench_grant_to_first_word_cycles,7
pta_hub-base,cell_area_um2,4270.42
pta_hub-base,core_area_um2,21378.5
pta_hub-base,die_area_um2,22271.7
pta_hub-base,excepted_endpoints,0
pta_hub-base,exceptions,4
pta_hub-base,hold_slack_ns,0.01316
pta_hub-base,period_ns,0.8888
pta_hub-base,power_mw,51.2918
pta_hub-base,setup_slack_ns,0.02254
pta_hub-base,synth_cells,21081
pta_hub-base,timed_endpoints,28050
pta_hub-base,wire_length_um,436991
pta_top-base,bench_cycles_per_posted_write,35.94
pta_top-base,bench_grant_to_first_word_cycles,7
pta_top-base,cell_area_um2,3081.96
pta_top-base,core_area_um2,133677
pta_top-base,die_area_um2,135432
pta_top-base,excepted_endpoints,380
pta_top-base,exceptions,10
pta_top-base,hold_slack_ns,0.003082
pta_top-base,max_delays_ns,0.8888
pta_top-base,period_ns,0.8888
pta_top-base,power_mw,209.265
pta_top-base,setup_slack_ns,0.014888
pta_top-base,synth_cells,14676
pta_top-base,timed_endpoints,26314
pta_top-base,wire_length_um,407132
pta_top-final,bench_cycles_per_posted_write,35.94
pta_top-final,bench_grant_to_first_word_cycles,7
pta_top-final,cell_area_um2,3082.82
pta_top-final,core_area_um2,133677
pta_top-final,die_area_um2,135432
pta_top-final,excepted_endpoints,380
pta_top-final,exceptions,10
pta_top-final,hold_slack_ns,0.003082
pta_top-final,max_delays_ns,0.8888
pta_top-final,period_ns,0.8888
pta_top-final,power_mw,210.878
pta_top-final,setup_slack_ns,0.014125
pta_top-final,synth_cells,14676
pta_top-final,timed_endpoints,26314
pta_top-final,wire_length_um,407139
