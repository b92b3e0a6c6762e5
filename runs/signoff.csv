name,figure,value
client_partition,bench_fc800_gbps,54.32
client_partition,cell_area_um2,10255.1
client_partition,core_area_um2,15137.5
client_partition,die_area_um2,15499.8
client_partition,excepted_endpoints,9938
client_partition,exceptions,16
client_partition,hold_slack_ns,0.007856
client_partition,max_delays_ns,14.7407
client_partition,period_ns,0.7407
client_partition,power_mw,13.9563
client_partition,setup_slack_ns,0.068807
client_partition,synth_cells,41823
client_partition,timed_endpoints,77485
client_partition,wire_length_um,382471
