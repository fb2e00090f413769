name,figure,value
depkt,bench_burst_cycles,4088
depkt,bench_burst_datagrams,29
depkt,bench_burst_words,4088
depkt,burst_overhead_cycles,-29
depkt,cell_area_um2,395693
depkt,core_area_um2,1.142e+07
depkt,die_area_um2,1.156e+07
depkt,excepted_endpoints,4956
depkt,exceptions,15
depkt,hold_slack_ns,0.026673
depkt,max_delays_ns,28.333
depkt,multicycles,-1
depkt,period_ns,8.333
depkt,power_mw,73.7686
depkt,setup_slack_ns,0.059972
depkt,synth_cells,11950
depkt,timed_endpoints,18291
depkt,wire_length_um,2.68313e+06
depkt_channel,bench_burst_cycles,4088
depkt_channel,bench_burst_datagrams,29
depkt_channel,bench_burst_words,4088
depkt_channel,cell_area_um2,510481
depkt_channel,core_area_um2,2.25541e+06
depkt_channel,die_area_um2,2.29522e+06
depkt_channel,excepted_endpoints,1302
depkt_channel,exceptions,12
depkt_channel,hold_slack_ns,0.0473
depkt_channel,max_delays_ns,12.333
depkt_channel,period_ns,8.333
depkt_channel,power_mw,13.9577
depkt_channel,setup_slack_ns,0.177675
depkt_channel,synth_cells,16990
depkt_channel,timed_endpoints,21297
depkt_channel,wire_length_um,2.44412e+06
