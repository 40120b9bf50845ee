# CLOCK CROSSINGS
# pix_clk and me_clk meet only in the link FIFOs (Gray pointers into two-flop
# synchronizers, words read once a pointer is synchronized) and in the reset
# synchronizers. The bound keeps every pointer bit within 5.0 ns, under one
# period of either clock, and hold has no meaning between unrelated clocks.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks me_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks me_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks me_clk]
set_false_path -hold -from [get_clocks me_clk] -to [get_clocks pix_clk]

# ASYNCHRONOUS RESETS
# pix_rst_n and me_rst_n assert asynchronously and are released through reset
# synchronizers in both domains, so they carry no input delay. The bound keeps
# the assertion inside 5.0 ns, and hold has no meaning for an unclocked input.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {pix_rst_n me_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n me_rst_n}]
