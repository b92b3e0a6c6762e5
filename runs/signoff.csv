name,figure,value
client_partition,bench_fc800_gbps,54.32
client_partition,cell_area_um2,9793.23
client_partition,core_area_um2,14466.6
client_partition,die_area_um2,14821.3
client_partition,excepted_endpoints,8660
client_partition,exceptions,16
client_partition,hold_slack_ns,0.007074
client_partition,max_delays_ns,14.7407
client_partition,period_ns,0.7407
client_partition,power_mw,12.4573
client_partition,setup_slack_ns,0.042439
client_partition,synth_cells,39251
client_partition,timed_endpoints,74925
client_partition,wire_length_um,363200
