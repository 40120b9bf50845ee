# Release 1.3: the OSD window's hard key as a metal-only ECO on the reduced
# outline's layout of release 1.2 with spare cells. The design is the
# patched copy that make metal-src writes.
include = ["signoff/txp.limits.toml", "signoff/txp_common.toml", "signoff/power_sources.toml"]
design = "eco/metal/design.json"

[files]
synth = "build/metal/synth/txp.v"
def = "build/metal/south/final.def"
gds = "build/metal/south/final.gds"

# FROZEN LAYOUT
# The start is the reduced outline's layout with spares. Only Via1 to
# Metal4 may change, so the cells, their places and the fill stand as they
# are, and Metal1, Via4, Metal5, TopVia1 and TopMetal1 are kept shape for
# shape.
[frozen]
start = "build/spares/south/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal1", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# ECO SIZE
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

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
# Three frames of 848 lines reach history memory 3 (rows 51 and up), with
# the patched bench.
[[extra_bench]]
top = "txp_tb"
files = ["build/metal/src/model/txp_model_pkg.sv", "build/metal/src/tb/txp_tb_scene_pkg.sv", "build/metal/src/tb/txp_tb.sv"]
plusargs = ["+test=deep +seed=12"]
