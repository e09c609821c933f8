name,figure,value
cheget_l1d,bench_corrected_latency_cycles,9
cheget_l1d,bench_hit_latency_cycles,4
cheget_l1d,bench_lookups_per_kcycle,1000
cheget_l1d,bench_replay_latency_cycles,5
cheget_l1d,cell_area_um2,9771.01
cheget_l1d,core_area_um2,21038.4
cheget_l1d,die_area_um2,40737.2
cheget_l1d,excepted_endpoints,340
cheget_l1d,exceptions,18
cheget_l1d,hold_slack_ns,0.009764
cheget_l1d,max_delays_ns,11.176
cheget_l1d,period_ns,1.176
cheget_l1d,power_mw,75.881
cheget_l1d,setup_slack_ns,0.086401
cheget_l1d,synth_cells,47519
cheget_l1d,timed_endpoints,59432
cheget_l1d,wire_length_um,811229
cheget_l1d_eco,bench_corrected_latency_cycles,9
cheget_l1d_eco,bench_hit_latency_cycles,4
cheget_l1d_eco,bench_lookups_per_kcycle,1000
cheget_l1d_eco,bench_replay_latency_cycles,5
cheget_l1d_eco,cell_area_um2,9774.14
cheget_l1d_eco,core_area_um2,21038.4
cheget_l1d_eco,die_area_um2,40737.2
cheget_l1d_eco,excepted_endpoints,340
cheget_l1d_eco,exceptions,18
cheget_l1d_eco,hold_slack_ns,0.009761
cheget_l1d_eco,max_delays_ns,11.176
cheget_l1d_eco,period_ns,1.176
cheget_l1d_eco,power_mw,75.8821
cheget_l1d_eco,setup_slack_ns,0.086399
cheget_l1d_eco,synth_cells,47523
cheget_l1d_eco,timed_endpoints,59432
cheget_l1d_eco,wire_length_um,812569
