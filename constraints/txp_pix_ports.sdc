set pix_clock [at_mean_arrival pix_clk]

# PREVIOUS AND NEXT SOURCE STREAMS
set source_ports [get_ports {src_prev_* src_next_*}]
set_input_delay {*}$pix_clock -max 3.6 $source_ports
set_input_delay {*}$pix_clock -min 0.0 $source_ports

# INTERPOLATED STREAM
set interpolated_ports [get_ports interp_*]
set_input_delay {*}$pix_clock -max 3.2 $interpolated_ports
set_input_delay {*}$pix_clock -min 0.0 $interpolated_ports

# PROTECTED STREAM
set protected_ports [get_ports out_*]
set_output_delay {*}$pix_clock -max 2.9 $protected_ports
set_output_delay {*}$pix_clock -min 0.0 $protected_ports
