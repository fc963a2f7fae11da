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
except = ["top_spare_c30_sdfrbpq_0", "top_spare_c44_sdfrbpq_0"]
reason = "the change's two flops are spare flops that leave their cluster's tie for a core_clk leaf with room, each one new sink of the tree; the tree's cells and places stay as released"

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

# The stage routes 49 nets again (run 22), and sign-off counted the same.
# The room is for neighbouring wires that the router may also move, as
# ECO 1's 44 nets became 54 in sign-off's count.
[[goal]]
figure = "nets_rerouted"
max = 70
