name,figure,value
pte,bench_hit_ar_latency_cycles,5
pte,bench_hit_beats_per_kcycle,1000
pte,cell_area_um2,13876
pte,core_area_um2,69756.2
pte,die_area_um2,72092.2
pte,excepted_endpoints,414
pte,exceptions,16
pte,hold_slack_ns,-0.014196
pte,max_delays_ns,1
pte,period_ns,1
pte,power_mw,119.77
pte,setup_slack_ns,-0.043205
pte,synth_cells,80729
pte,timed_endpoints,75825
pte,wire_length_um,832617
