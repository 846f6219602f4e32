name,figure,value
quire_irc-base,bench_frame_gpixels_per_s,1.9695
quire_irc-base,bench_gpixels_per_s,2
quire_irc-base,bench_latency_cycles,6
quire_irc-base,cell_area_um2,7424.03
quire_irc-base,core_area_um2,32059.7
quire_irc-base,die_area_um2,33658.1
quire_irc-base,excepted_endpoints,8264
quire_irc-base,exceptions,25
quire_irc-base,hold_slack_ns,0.008918
quire_irc-base,max_delays_ns,1
quire_irc-base,period_ns,1
quire_irc-base,power_mw,35.5725
quire_irc-base,setup_slack_ns,0.037568
quire_irc-base,synth_cells,39408
quire_irc-base,timed_endpoints,56429
quire_irc-base,wire_length_um,335197
quire_irc-compact,bench_frame_gpixels_per_s,1.9695
quire_irc-compact,bench_gpixels_per_s,2
quire_irc-compact,bench_latency_cycles,6
quire_irc-compact,cell_area_um2,7477.24
quire_irc-compact,core_area_um2,25495.2
quire_irc-compact,die_area_um2,26923.5
quire_irc-compact,excepted_endpoints,8268
quire_irc-compact,exceptions,25
quire_irc-compact,hold_slack_ns,0.006299
quire_irc-compact,max_delays_ns,1
quire_irc-compact,period_ns,1
quire_irc-compact,power_mw,35.5903
quire_irc-compact,setup_slack_ns,0.032535
quire_irc-compact,synth_cells,39657
quire_irc-compact,timed_endpoints,56484
quire_irc-compact,wire_length_um,352230
quire_irc-eco,bench_frame_gpixels_per_s,1.9695
quire_irc-eco,bench_gpixels_per_s,2
quire_irc-eco,bench_latency_cycles,6
quire_irc-eco,cell_area_um2,7438.42
quire_irc-eco,core_area_um2,32059.7
quire_irc-eco,die_area_um2,33658.1
quire_irc-eco,eco_cells_added_or_moved,130
quire_irc-eco,excepted_endpoints,8268
quire_irc-eco,exceptions,25
quire_irc-eco,hold_slack_ns,0.008856
quire_irc-eco,max_delays_ns,1
quire_irc-eco,period_ns,1
quire_irc-eco,power_mw,35.6146
quire_irc-eco,setup_slack_ns,0.037586
quire_irc-eco,synth_cells,39657
quire_irc-eco,timed_endpoints,56484
quire_irc-eco,wire_length_um,337570
quire_irc-fast,bench_frame_gpixels_per_s,2.3644
quire_irc-fast,bench_gpixels_per_s,2.401
quire_irc-fast,bench_latency_cycles,6
quire_irc-fast,cell_area_um2,7506.91
quire_irc-fast,core_area_um2,32059.7
quire_irc-fast,die_area_um2,33658.1
quire_irc-fast,excepted_endpoints,8268
quire_irc-fast,exceptions,25
quire_irc-fast,hold_slack_ns,0.007098
quire_irc-fast,max_delays_ns,0.833
quire_irc-fast,period_ns,0.833
quire_irc-fast,power_mw,42.3457
quire_irc-fast,setup_slack_ns,0.030151
quire_irc-fast,synth_cells,40211
quire_irc-fast,timed_endpoints,56484
quire_irc-fast,wire_length_um,338887
