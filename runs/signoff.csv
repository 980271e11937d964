name,figure,value
lathe_bank,bench_accumulates_per_100_cycles,400
lathe_bank,bench_lookup_latency_max_cycles,9
lathe_bank,bench_lookup_latency_min_cycles,9
lathe_bank,bench_lookups_per_100_cycles,800
lathe_bank,bench_sweep_entries_per_100_cycles,50
lathe_bank,cell_area_um2,3225.34
lathe_bank,core_area_um2,21692.2
lathe_bank,die_area_um2,22350.6
lathe_bank,excepted_endpoints,0
lathe_bank,exceptions,2
lathe_bank,hold_slack_ns,0.015379
lathe_bank,period_ns,1.2195
lathe_bank,power_mw,41.9348
lathe_bank,setup_slack_ns,0.105149
lathe_bank,synth_cells,20066
lathe_bank,timed_endpoints,15948
lathe_bank,wire_length_um,205555
