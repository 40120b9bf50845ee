set me_clock [at_mean_arrival me_clk]

# VECTOR LINK INPUTS
set link_inputs [get_ports {vec_in_data* vec_in_valid vec_out_ready}]
set_input_delay {*}$me_clock -max 3.6 $link_inputs
set_input_delay {*}$me_clock -min 0.0 $link_inputs

# VECTOR LINK OUTPUTS
set link_outputs [get_ports {vec_in_ready vec_out_data* vec_out_valid}]
set_output_delay {*}$me_clock -max 3.6 $link_outputs
set_output_delay {*}$me_clock -min 0.0 $link_outputs
