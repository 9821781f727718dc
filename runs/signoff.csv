name,figure,value
pte,bench_hit_ar_latency_cycles,5
pte,bench_hit_beats_per_kcycle,1000
pte,cell_area_um2,13930.2
pte,core_area_um2,69499.7
pte,die_area_um2,71877.6
pte,excepted_endpoints,18099
pte,exceptions,13
pte,hold_slack_ns,-0.007776
pte,max_delays_ns,1
pte,period_ns,1
pte,power_mw,119.78
pte,setup_slack_ns,0.0007
pte,synth_cells,81334
pte,timed_endpoints,93675
pte,wire_length_um,833361
pte_prefetch,bench_hit_ar_latency_cycles,5
pte_prefetch,bench_hit_beats_per_kcycle,1000
pte_prefetch,cell_area_um2,14691.9
pte_prefetch,core_area_um2,69499.7
pte_prefetch,die_area_um2,71877.6
pte_prefetch,excepted_endpoints,18545
pte_prefetch,exceptions,13
pte_prefetch,hold_slack_ns,0.000233
pte_prefetch,max_delays_ns,1
pte_prefetch,period_ns,1
pte_prefetch,power_mw,121.311
pte_prefetch,setup_slack_ns,0.000768
pte_prefetch,synth_cells,84939
pte_prefetch,timed_endpoints,95888
pte_prefetch,wire_length_um,886267
