name,figure,value
nco_bank,bench_channel_gsps,2.125
nco_bank,bench_hop_latency_cycles,18
nco_bank,cell_area_um2,2644.97
nco_bank,core_area_um2,107160
nco_bank,die_area_um2,108618
nco_bank,excepted_endpoints,340
nco_bank,exceptions,17
nco_bank,hold_slack_ns,0.000726
nco_bank,max_delays_ns,18.9412
nco_bank,period_ns,0.941176
nco_bank,power_mw,184.073
nco_bank,setup_slack_ns,0.003647
nco_bank,synth_cells,14760
nco_bank,timed_endpoints,11932
nco_bank,wire_length_um,330859
nco_channel,bench_channel_gsps,2.125
nco_channel,bench_hop_latency_cycles,18
nco_channel,cell_area_um2,3707.13
nco_channel,core_area_um2,8230.12
nco_channel,die_area_um2,8626.69
nco_channel,excepted_endpoints,0
nco_channel,exceptions,2
nco_channel,hold_slack_ns,0.009687
nco_channel,period_ns,0.941176
nco_channel,power_mw,21.3387
nco_channel,setup_slack_ns,0.002204
nco_channel,synth_cells,27470
nco_channel,timed_endpoints,8544
nco_channel,wire_length_um,122503
