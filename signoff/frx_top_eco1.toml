include = ["signoff/frx_top_eco1.limits.toml", "signoff/frx_top.common.toml", "signoff/decks_$decks.toml"]
design = "eco/frx_top_eco1.json"

[vars]
decks = "main"
synth = "build/eco1/synth"
layout = "build/eco1/flow/frx_top"
lane = "build/flow/frx_lane"
release = "build/flow/frx_top"

[files]
synth = "$synth/frx_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.0's routed top, which the ECO starts from
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_counters.drop_seen*",
    "_47614_", "_47615_", "_47616_", "_47617_", "_47620_", "_47621_",
]
reason = "the new drop_seen flop joins a core_clk leaf of the tree; the six cells that held the old fan-in of STATUS bit 9's read-data flop have no load left and are swept"

# Bounds of the change, from the patch that the ECO's record derives
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
