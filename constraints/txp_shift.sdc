set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives one 25 MHz clock into both clock ports, so the two clocks
# share a waveform and are timed against each other as one related pair.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name me_clk -period 40.0 [get_ports me_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift with the reset synchronizers bypassed, so the resets are timed
# straight from their pins like any other tester input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/txp_boundary.sdc

# TESTER STROBES ON PIX_CLK PORTS
set pix_clock [at_mean_arrival pix_clk]
set pix_inputs [get_ports {pix_rst_n src_* interp_* scan_en test_mode scan_in*}]
set pix_outputs [get_ports {out_* scan_out*}]
set_input_delay {*}$pix_clock -max 8.0 $pix_inputs
set_input_delay {*}$pix_clock -min 0.0 $pix_inputs
set_output_delay {*}$pix_clock -max 8.0 $pix_outputs
set_output_delay {*}$pix_clock -min 0.0 $pix_outputs

# TESTER STROBES ON ME_CLK PORTS
set me_clock [at_mean_arrival me_clk]
set me_inputs [get_ports {me_rst_n vec_in_data* vec_in_valid vec_out_ready}]
set me_outputs [get_ports {vec_in_ready vec_out_data* vec_out_valid}]
set_input_delay {*}$me_clock -max 8.0 $me_inputs
set_input_delay {*}$me_clock -min 0.0 $me_inputs
set_output_delay {*}$me_clock -max 8.0 $me_outputs
set_output_delay {*}$me_clock -min 0.0 $me_outputs
