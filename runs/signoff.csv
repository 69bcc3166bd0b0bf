name,figure,value
stab,bench_cycles,680072
stab,bench_line_cycles,2200
stab,bench_vector_latency_cycles,5134
stab,cell_area_um2,907964
stab,core_area_um2,4.21889e+06
stab,die_area_um2,4.3474e+06
stab,excepted_endpoints,4958
stab,exceptions,15
stab,hold_slack_ns,0.036925
stab,max_delays_ns,47.4
stab,period_ns,7.4
stab,power_mw,25.6537
stab,setup_slack_ns,0.250988
stab,synth_cells,83905
stab,timed_endpoints,30450
stab,wire_length_um,2.74244e+06
stab_eco,bench_cycles,680069
stab_eco,bench_line_cycles,2200
stab_eco,bench_vector_latency_cycles,5131
stab_eco,cell_area_um2,864683
stab_eco,core_area_um2,4.21889e+06
stab_eco,die_area_um2,4.3474e+06
stab_eco,excepted_endpoints,4330
stab_eco,exceptions,15
stab_eco,hold_slack_ns,0.068886
stab_eco,max_delays_ns,48.47
stab_eco,period_ns,8.47
stab_eco,power_mw,23.0603
stab_eco,setup_slack_ns,0.518997
stab_eco,synth_cells,79971
stab_eco,timed_endpoints,27214
stab_eco,wire_length_um,2.74524e+06
