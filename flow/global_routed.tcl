# SLEW AND CAPACITANCE ON GLOBAL ROUTES
# Setup repair buffers long crossings with small cells after the last repair
# of slew and capacitance, and one such buffer drove 319 fF against a limit
# of 300 once extracted. A last repair on the global routes keeps the margin.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# TIMING ON GLOBAL ROUTES
foreach scene {slow fast shift_slow shift_fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scene $scene -group_path_count 2 -format end
  report_checks -path_delay min -scene $scene -group_path_count 2 -format end
}
