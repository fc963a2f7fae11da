include = ["signoff/frx_top.limits.toml", "signoff/frx_top.common.toml", "signoff/decks_$decks.toml"]
design = "design.json"

[vars]
decks = "main"
synth = "build/synth"
layout = "build/flow/frx_top"
lane = "build/flow/frx_lane"

[files]
synth = "$synth/frx_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
