# Synthesis and layout read this one file. It is the func mode with scan_en and
# test_mode left free, so that repair also buffers scan_en and fixes hold on the
# scan paths. Sign-off holds both by case analysis in each mode.
set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints/txp_clocks.sdc
source $constraints/txp_boundary.sdc
source $constraints/txp_pix_ports.sdc
source $constraints/txp_me_ports.sdc
source $constraints/txp_crossings.sdc

# TEST PORTS
# Test ports get 20% of the pix_clk period, the share of the shift period that
# the tester strobes take (8.0 of 40 ns), so that shift paths keep their hold
# checks at the port.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$pix_clock -max 1.44 $test_inputs
set_input_delay {*}$pix_clock -min 0.0 $test_inputs
set_output_delay {*}$pix_clock -max 1.44 $test_outputs
set_output_delay {*}$pix_clock -min 0.0 $test_outputs
