source [file join [file dirname [info script]] global_routed.tcl]

# SCAN ENABLE IN SHIFT
set_mode shift
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
set_mode func
