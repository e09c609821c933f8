name,figure,value
cheget_l1d,bench_corrected_latency_cycles,9
cheget_l1d,bench_hit_latency_cycles,4
cheget_l1d,bench_lookups_per_kcycle,1000
cheget_l1d,bench_replay_latency_cycles,5
cheget_l1d,cell_area_um2,9050.62
cheget_l1d,core_area_um2,21038.4
cheget_l1d,die_area_um2,40737.2
cheget_l1d,excepted_endpoints,340
cheget_l1d,exceptions,18
cheget_l1d,hold_slack_ns,0.006547
cheget_l1d,logic_power_mw,16.7626
cheget_l1d,max_delays_ns,11.176
cheget_l1d,period_ns,1.176
cheget_l1d,power_mw,71.5423
cheget_l1d,setup_slack_ns,0.06214
cheget_l1d,synth_cells,46028
cheget_l1d,timed_endpoints,56004
cheget_l1d,wire_length_um,851812
cheget_l1d_1000,bench_corrected_latency_cycles,9
cheget_l1d_1000,bench_hit_latency_cycles,4
cheget_l1d_1000,bench_lookups_per_kcycle,1000
cheget_l1d_1000,bench_replay_latency_cycles,5
cheget_l1d_1000,cell_area_um2,9087.1
cheget_l1d_1000,core_area_um2,21038.4
cheget_l1d_1000,die_area_um2,40737.2
cheget_l1d_1000,excepted_endpoints,340
cheget_l1d_1000,exceptions,18
cheget_l1d_1000,hold_slack_ns,0.009826
cheget_l1d_1000,logic_power_mw,19.7317
cheget_l1d_1000,max_delays_ns,11
cheget_l1d_1000,period_ns,1
cheget_l1d_1000,power_mw,83.8899
cheget_l1d_1000,setup_slack_ns,0.038863
cheget_l1d_1000,synth_cells,46610
cheget_l1d_1000,timed_endpoints,56004
cheget_l1d_1000,wire_length_um,822404
