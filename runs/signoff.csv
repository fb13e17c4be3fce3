name,figure,value
pta_hub-base,bench_cycles_per_posted_write,35.94
pta_hub-base,bench_grant_to_first_word_cycles,7
pta_hub-base,cell_area_um2,4539.72
pta_hub-base,core_area_um2,21378.5
pta_hub-base,die_area_um2,22271.7
pta_hub-base,excepted_endpoints,0
pta_hub-base,exceptions,4
pta_hub-base,hold_slack_ns,0.011147
pta_hub-base,period_ns,0.8888
pta_hub-base,power_mw,51.4
pta_hub-base,setup_slack_ns,0.034591
pta_hub-base,synth_cells,21185
pta_hub-base,timed_endpoints,28042
pta_hub-base,wire_length_um,443886
