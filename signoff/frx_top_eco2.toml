include = ["signoff/frx_top_eco2.limits.toml", "signoff/frx_top.common.toml", "signoff/decks_$decks.toml"]
design = "eco/frx_top_eco2.json"

[vars]
decks = "main"
synth = "build/eco2/synth"
layout = "build/eco2/flow/frx_top"
lane = "build/flow/frx_lane"
release = "build/flow/frx_top"

[files]
synth = "$synth/frx_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 2.0's routed top, which the change starts from
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["top_spare_c*_sdfrbpq_*"]
reason = "a spare flop that the change uses takes its clock from a core_clk leaf in place of its cluster's tie, which the clock tree counts as a new sink"

# Bounds of a metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
