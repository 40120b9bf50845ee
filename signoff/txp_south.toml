include = ["signoff/txp.limits.toml", "signoff/txp_common.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/txp.v"
def = "build/spares/south/final.def"
gds = "build/spares/south/final.gds"

# FROZEN
# The reduced outline starts from the base's scan-stitched netlist after
# placement. Its south pins move north with the edge, in their order.
[frozen]
start = "build/flow/placed.def"
keep = ["logic", "pins", "pin_order"]
except = ["vec_in_*", "vec_out_*", "me_clk", "me_rst_n", "spare_*_sdfrbpq_*"]
reason = "the south pins move north with the south edge by the cut, keeping their x positions and order; the spare stage adds 34 clusters after routing, and their 68 flops, held in reset with the clock low, feed nothing"

# OUTLINE
# The core notch is 924.96 x 665.28 um in both outlines, since the cut leaves
# the north edge and the notch where they are.
[[goal]]
figure = "l_utilization_pct"
value = "100.0 * (cell_area_um2 + macro_area_um2) / (core_area_um2 - 924.96 * 665.28)"
min = 50
max = 60

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.68
max = 1.78

[[goal]]
figure = "notch_height_share"
value = "665.28 / die_height_um"
min = 0.42
max = 0.44

# EXTRA BENCH
# Three frames of 848 lines reach history memory 3 (rows 51 and up). They take about 50 s,
# more than the 40 s that the main bench has for all its runs.
[[extra_bench]]
top = "txp_tb"
files = ["build/repair/src/model/txp_model_pkg.sv", "build/repair/src/tb/txp_tb_scene_pkg.sv", "build/repair/src/tb/txp_tb.sv"]
plusargs = ["+test=deep +seed=12"]
