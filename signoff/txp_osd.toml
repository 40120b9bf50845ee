# Release 1.2: the OSD window as a functional ECO on the routed base layout
# of release 1.1. The design is the patched copy that make eco-src writes.
# From release 1.3 the layout carries the spare cells of make spares.
include = ["signoff/txp.limits.toml", "signoff/txp_common.toml", "signoff/power_sources.toml",
  "eco/txp_osd_frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/txp.v"
def = "build/spares/base/final.def"
gds = "build/spares/base/final.gds"

# ECO SIZE
# The frozen table (eco/txp_osd_frozen.toml) starts from release 1.1's routed
# layout of this outline, holds ports, pins, pin order, outline and the place
# of every start cell, and names the gates that the cone copy removed. The
# patch adds 489 cells (95 flops); clock leaves, tree leaves and repair
# buffers add about 160 more. The spare stage adds 816 spares and 272 tie
# cells in 34 clusters, so the bound on added cells grows by 1,088.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1888

[[goal]]
figure = "cells_removed"
max = 200

# EXTRA BENCH
# Three frames of 848 lines reach history memory 3 (rows 51 and up), with
# the patched bench.
[[extra_bench]]
top = "txp_tb"
files = ["build/eco/src/model/txp_model_pkg.sv", "build/eco/src/tb/txp_tb_scene_pkg.sv", "build/eco/src/tb/txp_tb.sv"]
plusargs = ["+test=deep +seed=12"]
