name,figure,value
txp,bench_cycles,136054
txp,bench_latency_clocks,6
txp,bench_line_clocks,960
txp,cell_area_um2,624286
txp,core_area_um2,4.30184e+06
txp,die_area_um2,4.39484e+06
txp,excepted_endpoints,208
txp,exceptions,12
txp,hold_slack_ns,0.03698
txp,max_delays_ns,5
txp,period_ns,7.212
txp,power_mw,74.0997
txp,setup_slack_ns,0.441481
txp,synth_cells,19008
txp,timed_endpoints,38642
txp,wire_length_um,2.20354e+06
txp_south,aspect_ratio,1.70916
txp_south,bench_cycles,136054
txp_south,bench_latency_clocks,6
txp_south,bench_line_clocks,960
txp_south,cell_area_um2,618279
txp_south,core_area_um2,3.99456e+06
txp_south,die_area_um2,4.0852e+06
txp_south,excepted_endpoints,208
txp_south,exceptions,12
txp_south,hold_slack_ns,0.041914
txp_south,l_utilization_pct,53.2178
txp_south,max_delays_ns,5
txp_south,notch_height_share,0.430318
txp_south,period_ns,7.212
txp_south,power_mw,72.8493
txp_south,setup_slack_ns,0.462679
txp_south,synth_cells,19008
txp_south,timed_endpoints,38642
txp_south,wire_length_um,2.46587e+06
