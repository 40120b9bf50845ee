include = ["signoff/txp.limits.toml", "signoff/txp_common.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/txp.v"
def = "build/spares/base/final.def"
gds = "build/spares/base/final.gds"

# EXTRA BENCH
# Three frames of 848 lines reach history memory 3 (rows 51 and up). They take about 50 s,
# more than the 40 s that the main bench has for all its runs.
[[extra_bench]]
top = "txp_tb"
files = ["build/repair/src/model/txp_model_pkg.sv", "build/repair/src/tb/txp_tb_scene_pkg.sv", "build/repair/src/tb/txp_tb.sv"]
plusargs = ["+test=deep +seed=12"]
