name,figure,value
mbf_tile,bench_beams_per_cycle,2
mbf_tile,bench_latency_cycles,22
mbf_tile,bench_misses,0
mbf_tile,cell_area_um2,2.27865e+06
mbf_tile,core_area_um2,4.36567e+06
mbf_tile,die_area_um2,4.55398e+06
mbf_tile,excepted_endpoints,33034
mbf_tile,exceptions,18
mbf_tile,hold_slack_ns,0.006453
mbf_tile,max_delays_ns,47.142
mbf_tile,period_ns,7.142
mbf_tile,power_mw,171.819
mbf_tile,setup_slack_ns,0.015379
mbf_tile,synth_cells,90730
mbf_tile,timed_endpoints,107569
mbf_tile,wire_length_um,1.07897e+07
