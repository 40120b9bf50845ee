name,figure,value
txp,bench_cycles,136054
txp,bench_latency_clocks,6
txp,bench_line_clocks,960
txp,cell_area_um2,624286
txp,core_area_um2,4.30184e+06
txp,die_area_um2,4.39484e+06
txp,hold_slack_ns,0.03698
txp,period_ns,7.212
txp,power_mw,74.0997
txp,setup_slack_ns,0.441481
txp,synth_cells,19008
txp,wire_length_um,2.20354e+06
