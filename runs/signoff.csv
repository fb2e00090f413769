name,figure,value
depkt_channel,bench_burst_cycles,4088
depkt_channel,bench_burst_datagrams,29
depkt_channel,bench_burst_words,4088
depkt_channel,cell_area_um2,547437
depkt_channel,core_area_um2,2.17486e+06
depkt_channel,die_area_um2,2.21414e+06
depkt_channel,excepted_endpoints,1290
depkt_channel,exceptions,12
depkt_channel,hold_slack_ns,-0.028553
depkt_channel,max_delays_ns,12.333
depkt_channel,period_ns,8.333
depkt_channel,power_mw,15.5135
depkt_channel,setup_slack_ns,-0.009234
depkt_channel,synth_cells,17165
depkt_channel,timed_endpoints,21269
depkt_channel,wire_length_um,2.76472e+06
