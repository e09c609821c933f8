name,figure,value
cheget_l1d,bench_corrected_latency_cycles,9
cheget_l1d,bench_hit_latency_cycles,4
cheget_l1d,bench_lookups_per_kcycle,1000
cheget_l1d,bench_replay_latency_cycles,5
cheget_l1d,cell_area_um2,8904.37
cheget_l1d,core_area_um2,21038.4
cheget_l1d,die_area_um2,40737.2
cheget_l1d,excepted_endpoints,340
cheget_l1d,exceptions,18
cheget_l1d,hold_slack_ns,0.005411
cheget_l1d,logic_power_mw,16.5227
cheget_l1d,max_delays_ns,11.176
cheget_l1d,period_ns,1.176
cheget_l1d,power_mw,71.2745
cheget_l1d,setup_slack_ns,0.056526
cheget_l1d,synth_cells,45731
cheget_l1d,timed_endpoints,55836
cheget_l1d,wire_length_um,834166
