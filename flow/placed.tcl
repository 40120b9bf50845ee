# TIMING AT THE SLOW CORNER
global_connect
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_placed_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 5 \
  > $::env(REPORTS_DIR)/3_placed_hold_slow.rpt
foreach clock {pix_clk me_clk} {
  report_checks -path_delay max -corner slow -path_group $clock -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns

# PLACED VIEWS
# The DEF feeds the early sign-off run and the picture, the netlist the
# equivalence check.
write_def $::env(WORK_HOME)/placed.def
write_verilog $::env(WORK_HOME)/placed.v
