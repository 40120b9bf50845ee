name,figure,value
txp,bench_class_update_clocks,6
txp,bench_cycles,136054
txp,bench_latency_clocks,6
txp,bench_line_clocks,960
txp,cell_area_um2,634376
txp,core_area_um2,4.30184e+06
txp,die_area_um2,4.39484e+06
txp,excepted_endpoints,208
txp,exceptions,12
txp,hold_slack_ns,0.08627
txp,max_delays_ns,5
txp,period_ns,7.212
txp,power_mw,39.1296
txp,setup_slack_ns,0.510587
txp,synth_cells,18406
txp,timed_endpoints,38976
txp,wire_length_um,2.59007e+06
txp_south,aspect_ratio,1.70916
txp_south,bench_class_update_clocks,6
txp_south,bench_cycles,136054
txp_south,bench_latency_clocks,6
txp_south,bench_line_clocks,960
txp_south,cell_area_um2,646453
txp_south,core_area_um2,3.99456e+06
txp_south,die_area_um2,4.0852e+06
txp_south,excepted_endpoints,208
txp_south,exceptions,12
txp_south,hold_slack_ns,0.089784
txp_south,l_utilization_pct,54.0515
txp_south,max_delays_ns,5
txp_south,notch_height_share,0.430318
txp_south,period_ns,7.212
txp_south,power_mw,39.7602
txp_south,setup_slack_ns,0.089003
txp_south,synth_cells,18406
txp_south,timed_endpoints,38976
txp_south,wire_length_um,3.03838e+06
