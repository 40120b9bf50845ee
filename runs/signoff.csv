name,figure,value
txp,bench_class_update_clocks,6
txp,bench_cycles,136059
txp,bench_latency_clocks,6
txp,bench_line_clocks,960
txp,cell_area_um2,669006
txp,core_area_um2,4.30184e+06
txp,die_area_um2,4.39484e+06
txp,excepted_endpoints,214
txp,exceptions,12
txp,hold_slack_ns,0.101989
txp,max_delays_ns,5
txp,period_ns,7.212
txp,power_mw,40.8845
txp,setup_slack_ns,0.131546
txp,synth_cells,19320
txp,timed_endpoints,39419
txp,wire_length_um,2.92761e+06
txp_metal,bench_class_update_clocks,6
txp_metal,bench_cycles,136059
txp_metal,bench_latency_clocks,6
txp_metal,bench_line_clocks,960
txp_metal,cell_area_um2,657256
txp_metal,core_area_um2,4.30184e+06
txp_metal,die_area_um2,4.39484e+06
txp_metal,excepted_endpoints,208
txp_metal,exceptions,12
txp_metal,hold_slack_ns,0.083281
txp_metal,max_delays_ns,5
txp_metal,period_ns,7.212
txp_metal,power_mw,39.8799
txp_metal,setup_slack_ns,0.515582
txp_metal,synth_cells,19128
txp_metal,timed_endpoints,39558
txp_metal,wire_length_um,2.65848e+06
txp_osd,bench_class_update_clocks,6
txp_osd,bench_cycles,136059
txp_osd,bench_latency_clocks,6
txp_osd,bench_line_clocks,960
txp_osd,cell_area_um2,657256
txp_osd,core_area_um2,4.30184e+06
txp_osd,die_area_um2,4.39484e+06
txp_osd,excepted_endpoints,208
txp_osd,exceptions,12
txp_osd,hold_slack_ns,0.089351
txp_osd,max_delays_ns,5
txp_osd,period_ns,7.212
txp_osd,power_mw,39.8609
txp_osd,setup_slack_ns,0.515728
txp_osd,synth_cells,19088
txp_osd,timed_endpoints,39546
txp_osd,wire_length_um,2.6543e+06
txp_south,aspect_ratio,1.70916
txp_south,bench_class_update_clocks,6
txp_south,bench_cycles,136059
txp_south,bench_latency_clocks,6
txp_south,bench_line_clocks,960
txp_south,cell_area_um2,656022
txp_south,core_area_um2,3.99456e+06
txp_south,die_area_um2,4.0852e+06
txp_south,excepted_endpoints,214
txp_south,exceptions,12
txp_south,hold_slack_ns,0.084633
txp_south,l_utilization_pct,54.3347
txp_south,max_delays_ns,5
txp_south,notch_height_share,0.430318
txp_south,period_ns,7.212
txp_south,power_mw,39.9029
txp_south,setup_slack_ns,0.34891
txp_south,synth_cells,19320
txp_south,timed_endpoints,39419
txp_south,wire_length_um,2.76385e+06
txp_south_metal,aspect_ratio,1.70916
txp_south_metal,bench_class_update_clocks,6
txp_south_metal,bench_cycles,136059
txp_south_metal,bench_latency_clocks,6
txp_south_metal,bench_line_clocks,960
txp_south_metal,cell_area_um2,669381
txp_south_metal,core_area_um2,3.99456e+06
txp_south_metal,die_area_um2,4.0852e+06
txp_south_metal,excepted_endpoints,208
txp_south_metal,exceptions,12
txp_south_metal,hold_slack_ns,0.092311
txp_south_metal,l_utilization_pct,54.73
txp_south_metal,max_delays_ns,5
txp_south_metal,notch_height_share,0.430318
txp_south_metal,period_ns,7.212
txp_south_metal,power_mw,40.6705
txp_south_metal,setup_slack_ns,0.069506
txp_south_metal,synth_cells,19128
txp_south_metal,timed_endpoints,39558
txp_south_metal,wire_length_um,3.1024e+06
txp_south_osd,aspect_ratio,1.70916
txp_south_osd,bench_class_update_clocks,6
txp_south_osd,bench_cycles,136059
txp_south_osd,bench_latency_clocks,6
txp_south_osd,bench_line_clocks,960
txp_south_osd,cell_area_um2,669381
txp_south_osd,core_area_um2,3.99456e+06
txp_south_osd,die_area_um2,4.0852e+06
txp_south_osd,excepted_endpoints,208
txp_south_osd,exceptions,12
txp_south_osd,hold_slack_ns,0.089682
txp_south_osd,l_utilization_pct,54.73
txp_south_osd,max_delays_ns,5
txp_south_osd,notch_height_share,0.430318
txp_south_osd,period_ns,7.212
txp_south_osd,power_mw,40.6476
txp_south_osd,setup_slack_ns,0.069506
txp_south_osd,synth_cells,19088
txp_south_osd,timed_endpoints,39546
txp_south_osd,wire_length_um,3.09727e+06
