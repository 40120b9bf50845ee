# Release 1.2: the OSD window as a functional ECO on the routed base layout
# of release 1.1. The design is the patched copy that make eco-src writes.
include = ["signoff/txp.limits.toml", "signoff/txp_common.toml", "signoff/power_sources.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/txp.v"
def = "build/eco/base/final.def"
gds = "build/eco/base/final.gds"

# FROZEN
# Release 1.1's routed base layout is the start. Only the ECO's own cells
# are placed, and the gates that the new cones leave without a load are
# removed (eco/txp_osd_removed.toml names them).
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO SIZE
[[goal]]
figure = "cells_moved"
max = 0

# EXTRA BENCH
# Three frames of 848 lines reach history memory 3 (rows 51 and up), with
# the patched bench.
[[extra_bench]]
top = "txp_tb"
files = ["build/eco/src/model/txp_model_pkg.sv", "build/eco/src/tb/txp_tb_scene_pkg.sv", "build/eco/src/tb/txp_tb.sv"]
plusargs = ["+test=deep +seed=12"]
