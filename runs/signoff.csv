name,figure,value
depkt,bench_burst_cycles,4088
depkt,bench_burst_datagrams,29
depkt,bench_burst_words,4088
depkt,burst_overhead_cycles,-29
depkt,cell_area_um2,378273
depkt,core_area_um2,1.142e+07
depkt,die_area_um2,1.156e+07
depkt,excepted_endpoints,4642
depkt,exceptions,15
depkt,hold_slack_ns,0.01323
depkt,max_delays_ns,28.333
depkt,multicycles,-1
depkt,period_ns,8.333
depkt,power_mw,72.844
depkt,setup_slack_ns,0.066396
depkt,synth_cells,11483
depkt,timed_endpoints,17364
depkt,wire_length_um,2.60339e+06
depkt_channel,bench_burst_cycles,4088
depkt_channel,bench_burst_datagrams,29
depkt_channel,bench_burst_words,4088
depkt_channel,cell_area_um2,510788
depkt_channel,core_area_um2,2.25541e+06
depkt_channel,die_area_um2,2.29522e+06
depkt_channel,excepted_endpoints,1286
depkt_channel,exceptions,12
depkt_channel,hold_slack_ns,0.019324
depkt_channel,max_delays_ns,12.333
depkt_channel,period_ns,8.333
depkt_channel,power_mw,14.0245
depkt_channel,setup_slack_ns,0.127551
depkt_channel,synth_cells,17138
depkt_channel,timed_endpoints,21269
depkt_channel,wire_length_um,2.42245e+06
