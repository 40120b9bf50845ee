include = ["signoff/txp.limits.toml", "signoff/txp_common.toml", "signoff/power_sources.toml"]

[files]
synth = "build/synth/txp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
