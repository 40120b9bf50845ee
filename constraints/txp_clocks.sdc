# CLOCKS
create_clock -name pix_clk -period 7.212 [get_ports pix_clk]
create_clock -name me_clk -period 8.0 [get_ports me_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
