source [file join [file dirname [info script]] global_routed.tcl]

# TEST INPUTS
# Both modes hold scan_en and test_mode constant, so no repair so far has
# looked at the slew of their nets. The reduced outline's netlist carries the
# base's placement buffers, some of which now drive scan-enable nets that
# are far longer. The constants are lifted for one more repair.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 $test_inputs
