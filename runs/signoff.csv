name,figure,value
txp,bench_class_update_clocks,6
txp,bench_cycles,136054
txp,bench_latency_clocks,6
txp,bench_line_clocks,960
txp,cell_area_um2,619864
txp,core_area_um2,4.30184e+06
txp,die_area_um2,4.39484e+06
txp,excepted_endpoints,208
txp,exceptions,12
txp,hold_slack_ns,0.087797
txp,max_delays_ns,5
txp,period_ns,7.212
txp,power_mw,73.4813
txp,setup_slack_ns,0.321272
txp,synth_cells,18999
txp,timed_endpoints,38642
txp,wire_length_um,2.23821e+06
txp_south,aspect_ratio,1.70916
txp_south,bench_class_update_clocks,6
txp_south,bench_cycles,136054
txp_south,bench_latency_clocks,6
txp_south,bench_line_clocks,960
txp_south,cell_area_um2,619766
txp_south,core_area_um2,3.99456e+06
txp_south,die_area_um2,4.0852e+06
txp_south,excepted_endpoints,208
txp_south,exceptions,12
txp_south,hold_slack_ns,0.045761
txp_south,l_utilization_pct,53.2618
txp_south,max_delays_ns,5
txp_south,notch_height_share,0.430318
txp_south,period_ns,7.212
txp_south,power_mw,73.9876
txp_south,setup_slack_ns,0.601525
txp_south,synth_cells,18999
txp_south,timed_endpoints,38642
txp_south,wire_length_um,2.40533e+06
