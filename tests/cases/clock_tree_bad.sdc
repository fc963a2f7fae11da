# One slow leaf buffer in each clock tree

# Slow one leaf of each tree, which raises the insertion of its registers and the skew
foreach side {-early -late} {
    set_timing_derate $side -cell_delay 30.0 [get_cells clkbuf_leaf_0_rxclk]
    set_timing_derate $side -cell_delay 50.0 [get_cells clkbuf_leaf_0_core_clk]
}

# Stop the clock at one gate of the cell stage, which leaves its flops unclocked
set_disable_timing [get_cells {u_cell_stage.group[0].u_clock_gate.u_gate}]
