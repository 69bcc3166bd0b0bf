name,figure,value
stab,bench_cycles,680069
stab,bench_line_cycles,2200
stab,bench_vector_latency_cycles,5131
stab,cell_area_um2,871275
stab,core_area_um2,4.21889e+06
stab,die_area_um2,4.3474e+06
stab,excepted_endpoints,4244
stab,exceptions,15
stab,hold_slack_ns,0.036042
stab,max_delays_ns,48.47
stab,period_ns,8.47
stab,power_mw,52.839
stab,setup_slack_ns,0.123052
stab,synth_cells,79189
stab,timed_endpoints,26800
stab,wire_length_um,2.6383e+06
