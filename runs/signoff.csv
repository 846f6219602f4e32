name,figure,value
quire_irc-base,bench_frame_gpixels_per_s,1.9695
quire_irc-base,bench_gpixels_per_s,2
quire_irc-base,bench_latency_cycles,6
quire_irc-base,cell_area_um2,7392.42
quire_irc-base,core_area_um2,32059.7
quire_irc-base,die_area_um2,33658.1
quire_irc-base,excepted_endpoints,8216
quire_irc-base,exceptions,25
quire_irc-base,hold_slack_ns,0.007984
quire_irc-base,max_delays_ns,1
quire_irc-base,period_ns,1
quire_irc-base,power_mw,35.4903
quire_irc-base,setup_slack_ns,0.043464
quire_irc-base,synth_cells,39341
quire_irc-base,timed_endpoints,56069
quire_irc-base,wire_length_um,328042
