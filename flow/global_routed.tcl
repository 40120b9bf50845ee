# TIMING ON GLOBAL ROUTES
foreach scene {slow fast shift_slow shift_fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scene $scene -group_path_count 2 -format end
  report_checks -path_delay min -scene $scene -group_path_count 2 -format end
}
