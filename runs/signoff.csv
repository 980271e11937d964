name,figure,value
lathe_bank,bench_accumulates_per_100_cycles,400
lathe_bank,bench_lookup_latency_max_cycles,9
lathe_bank,bench_lookup_latency_min_cycles,9
lathe_bank,bench_lookups_per_100_cycles,800
lathe_bank,bench_sweep_entries_per_100_cycles,50
lathe_bank,cell_area_um2,3215.44
lathe_bank,core_area_um2,21692.2
lathe_bank,die_area_um2,22350.6
lathe_bank,excepted_endpoints,0
lathe_bank,exceptions,2
lathe_bank,hold_slack_ns,0.014793
lathe_bank,period_ns,1.2195
lathe_bank,power_mw,42.2272
lathe_bank,setup_slack_ns,0.09978
lathe_bank,synth_cells,20066
lathe_bank,timed_endpoints,15948
lathe_bank,wire_length_um,205555
lathe_bank-850,bench_accumulates_per_100_cycles,400
lathe_bank-850,bench_lookup_latency_max_cycles,9
lathe_bank-850,bench_lookup_latency_min_cycles,9
lathe_bank-850,bench_lookups_per_100_cycles,800
lathe_bank-850,bench_sweep_entries_per_100_cycles,50
lathe_bank-850,cell_area_um2,3216.41
lathe_bank-850,core_area_um2,21692.2
lathe_bank-850,die_area_um2,22350.6
lathe_bank-850,excepted_endpoints,0
lathe_bank-850,exceptions,2
lathe_bank-850,hold_slack_ns,0.014571
lathe_bank-850,period_ns,1.1764
lathe_bank-850,power_mw,43.0341
lathe_bank-850,setup_slack_ns,0.09784
lathe_bank-850,synth_cells,20066
lathe_bank-850,timed_endpoints,15948
lathe_bank-850,wire_length_um,205563
lathe_bank-discard,bench_accumulates_per_100_cycles,400
lathe_bank-discard,bench_lookup_latency_max_cycles,9
lathe_bank-discard,bench_lookup_latency_min_cycles,9
lathe_bank-discard,bench_lookups_per_100_cycles,800
lathe_bank-discard,bench_sweep_entries_per_100_cycles,50
lathe_bank-discard,cell_area_um2,3217.56
lathe_bank-discard,core_area_um2,21692.2
lathe_bank-discard,die_area_um2,22350.6
lathe_bank-discard,excepted_endpoints,0
lathe_bank-discard,exceptions,2
lathe_bank-discard,hold_slack_ns,0.014506
lathe_bank-discard,period_ns,1.1764
lathe_bank-discard,power_mw,43.0398
lathe_bank-discard,setup_slack_ns,0.099123
lathe_bank-discard,synth_cells,20194
lathe_bank-discard,timed_endpoints,15952
lathe_bank-discard,wire_length_um,209453
lathe_bank-two_lanes,bench_accumulates_per_100_cycles,400
lathe_bank-two_lanes,bench_lookup_latency_max_cycles,9
lathe_bank-two_lanes,bench_lookup_latency_min_cycles,9
lathe_bank-two_lanes,bench_lookups_per_100_cycles,800
lathe_bank-two_lanes,bench_random_sweep_entries_per_100_cycles,67.11
lathe_bank-two_lanes,bench_random_sweep_lane0_entries,3109
lathe_bank-two_lanes,bench_random_sweep_lane1_entries,2488
lathe_bank-two_lanes,bench_sweep_entries_per_100_cycles,100
lathe_bank-two_lanes,cell_area_um2,4997.6
lathe_bank-two_lanes,core_area_um2,25064.8
lathe_bank-two_lanes,die_area_um2,25772.2
lathe_bank-two_lanes,excepted_endpoints,0
lathe_bank-two_lanes,exceptions,2
lathe_bank-two_lanes,hold_slack_ns,0.013721
lathe_bank-two_lanes,period_ns,1.1764
lathe_bank-two_lanes,power_mw,45.1434
lathe_bank-two_lanes,setup_slack_ns,0.090164
lathe_bank-two_lanes,synth_cells,31791
lathe_bank-two_lanes,timed_endpoints,22602
lathe_bank-two_lanes,wire_length_um,299165
lathe_gsu,bench_accumulates_per_100_cycles,400
lathe_gsu,bench_lookup_latency_max_cycles,9
lathe_gsu,bench_lookup_latency_min_cycles,9
lathe_gsu,bench_lookups_per_100_cycles,800
lathe_gsu,bench_sweep_entries_per_100_cycles,50
lathe_gsu,cell_area_um2,3154.63
lathe_gsu,core_area_um2,236598
lathe_gsu,die_area_um2,238714
lathe_gsu,excepted_endpoints,1876
lathe_gsu,exceptions,22
lathe_gsu,hold_slack_ns,0.013032
lathe_gsu,lookup_latency_spread_cycles,0
lathe_gsu,max_delays_ns,11.2195
lathe_gsu,period_ns,1.2195
lathe_gsu,power_mw,344.404
lathe_gsu,setup_slack_ns,0.220382
lathe_gsu,synth_cells,12831
lathe_gsu,timed_endpoints,20478
lathe_gsu,wire_length_um,412272
lathe_gsu-850,bench_accumulates_per_100_cycles,400
lathe_gsu-850,bench_lookup_latency_max_cycles,9
lathe_gsu-850,bench_lookup_latency_min_cycles,9
lathe_gsu-850,bench_lookups_per_100_cycles,800
lathe_gsu-850,bench_sweep_entries_per_100_cycles,50
lathe_gsu-850,cell_area_um2,3154.63
lathe_gsu-850,core_area_um2,236598
lathe_gsu-850,die_area_um2,238714
lathe_gsu-850,excepted_endpoints,1876
lathe_gsu-850,exceptions,22
lathe_gsu-850,hold_slack_ns,0.013032
lathe_gsu-850,lookup_latency_spread_cycles,0
lathe_gsu-850,max_delays_ns,11.1764
lathe_gsu-850,period_ns,1.1764
lathe_gsu-850,power_mw,351.091
lathe_gsu-850,setup_slack_ns,0.195336
lathe_gsu-850,synth_cells,12831
lathe_gsu-850,timed_endpoints,20478
lathe_gsu-850,wire_length_um,412282
lathe_gsu-discard,bench_accumulates_per_100_cycles,400
lathe_gsu-discard,bench_lookup_latency_max_cycles,9
lathe_gsu-discard,bench_lookup_latency_min_cycles,9
lathe_gsu-discard,bench_lookups_per_100_cycles,800
lathe_gsu-discard,bench_sweep_entries_per_100_cycles,50
lathe_gsu-discard,cell_area_um2,3161.22
lathe_gsu-discard,core_area_um2,236598
lathe_gsu-discard,die_area_um2,238714
lathe_gsu-discard,excepted_endpoints,1880
lathe_gsu-discard,exceptions,22
lathe_gsu-discard,hold_slack_ns,0.012768
lathe_gsu-discard,lookup_latency_spread_cycles,0
lathe_gsu-discard,max_delays_ns,11.1764
lathe_gsu-discard,period_ns,1.1764
lathe_gsu-discard,power_mw,351.151
lathe_gsu-discard,setup_slack_ns,0.186431
lathe_gsu-discard,synth_cells,12881
lathe_gsu-discard,timed_endpoints,20490
lathe_gsu-discard,wire_length_um,416191
lathe_gsu-two_lanes,bench_accumulates_per_100_cycles,400
lathe_gsu-two_lanes,bench_lookup_latency_max_cycles,9
lathe_gsu-two_lanes,bench_lookup_latency_min_cycles,9
lathe_gsu-two_lanes,bench_lookups_per_100_cycles,800
lathe_gsu-two_lanes,bench_random_sweep_entries_per_100_cycles,67.11
lathe_gsu-two_lanes,bench_random_sweep_lane0_entries,3109
lathe_gsu-two_lanes,bench_random_sweep_lane1_entries,2488
lathe_gsu-two_lanes,bench_sweep_entries_per_100_cycles,100
lathe_gsu-two_lanes,cell_area_um2,3288.24
lathe_gsu-two_lanes,core_area_um2,267783
lathe_gsu-two_lanes,die_area_um2,270033
lathe_gsu-two_lanes,excepted_endpoints,1880
lathe_gsu-two_lanes,exceptions,22
lathe_gsu-two_lanes,hold_slack_ns,0.014857
lathe_gsu-two_lanes,lookup_latency_spread_cycles,0
lathe_gsu-two_lanes,max_delays_ns,11.1764
lathe_gsu-two_lanes,period_ns,1.1764
lathe_gsu-two_lanes,power_mw,368.861
lathe_gsu-two_lanes,setup_slack_ns,0.115335
lathe_gsu-two_lanes,synth_cells,12904
lathe_gsu-two_lanes,timed_endpoints,20490
lathe_gsu-two_lanes,wire_length_um,435057
