kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 stays with the top level

[timing]
max_delay_ns = 5.0                 # bound on the link crossings and the asynchronous resets

# CLOCKS
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 7.212                  # 138.65 MHz, 1,040 clocks a line
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "me_clk"
modes = ["func"]
period_ns = 8.0                    # 125 MHz, asynchronous to pix_clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift on both clock ports
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 3.6]              # previous and next source streams
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "interp_*"
modes = ["func"]
input_ns = [0.0, 3.2]              # interpolated stream
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 2.9]             # protected stream
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 3.6]              # vector link, both directions
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]              # tester strobes at 20% of the shift period
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"            # clocks, resets and test ports in func
load_ff = 20

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_line_clocks"       # clocks from the first to the last protected pair of a line, longest line of the workload
max = 960

[[goal]]
figure = "bench_latency_clocks"    # clocks from an interpolated pair in to its protected pair out, largest of the workload
max = 10

[[goal]]
figure = "bench_class_update_clocks"  # clocks from a block's statistics to its new class written, its history word read by then, largest of the workload
max = 8

# OUTLINE
[[goal]]
figure = "die_area_um2"            # bounding box of the L at 46% starting utilization, 2,642.40 x 1,663.20 um with its notch
max = 4400000

# POWER
[[goal]]
figure = "power_mw"                # workload at the typical corner, both outlines
max = 60.0
