name,figure,value
nco_bank,bench_channel_gsps,2.125
nco_bank,bench_hop_latency_cycles,18
nco_bank,cell_area_um2,2675.42
nco_bank,core_area_um2,108056
nco_bank,die_area_um2,109520
nco_bank,excepted_endpoints,348
nco_bank,exceptions,17
nco_bank,hold_slack_ns,0.00456
nco_bank,max_delays_ns,18.9412
nco_bank,period_ns,0.941176
nco_bank,power_mw,185.512
nco_bank,setup_slack_ns,0.037888
nco_bank,synth_cells,14760
nco_bank,timed_endpoints,11932
nco_bank,wire_length_um,336062
nco_channel,bench_channel_gsps,2.125
nco_channel,bench_hop_latency_cycles,18
nco_channel,cell_area_um2,3743.21
nco_channel,core_area_um2,8293.92
nco_channel,die_area_um2,8692.01
nco_channel,excepted_endpoints,0
nco_channel,exceptions,2
nco_channel,hold_slack_ns,0.010914
nco_channel,period_ns,0.941176
nco_channel,power_mw,21.517
nco_channel,setup_slack_ns,0.004028
nco_channel,synth_cells,27764
nco_channel,timed_endpoints,8544
nco_channel,wire_length_um,123623
