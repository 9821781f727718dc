name,figure,value
pte,bench_hit_ar_latency_cycles,5
pte,bench_hit_beats_per_kcycle,1000
pte,cell_area_um2,15858.4
pte,core_area_um2,72666.9
pte,die_area_um2,75076
pte,excepted_endpoints,406
pte,exceptions,16
pte,hold_slack_ns,-0.042716
pte,max_delays_ns,1
pte,period_ns,1
pte,power_mw,114.881
pte,setup_slack_ns,-0.090864
pte,synth_cells,89396
pte,timed_endpoints,81197
pte,wire_length_um,954048
