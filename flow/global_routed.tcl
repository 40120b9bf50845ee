# SLEW AND CAPACITANCE ON GLOBAL ROUTES
# Setup repair buffers long crossings with small cells after the last repair
# of slew and capacitance, and one such buffer drove 319 fF against a limit
# of 300 once extracted. A last repair on the global routes keeps the margin.
# Both modes hold scan_en and test_mode constant, so no repair after the
# tree looks at the slew of their nets. The constants are lifted for this
# repair, in both outlines.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 $test_inputs

# TIMING ON GLOBAL ROUTES
foreach scene {slow fast shift_slow shift_fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scene $scene -group_path_count 2 -format end
  report_checks -path_delay min -scene $scene -group_path_count 2 -format end
}
