# Lane flow settings

set memory_masters    {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition_masters {}

# Outline
set die_width          852.48
set die_height         1084.86
set target_utilization 0.52
set core_margin_x      4.8
set core_margin_y      3.78
set phy_corridor       140.0
set buffer_channel     60.0
set macro_halo         0.0

# Routing and supply
set min_signal_layer Metal2
set max_signal_layer TopMetal2
set supply_pin_layer TopMetal1

# Placement
set place_density 0.60

# Scan chains as {scan_in index, clock port}
set scan_chains {
    {0 rxclk}
    {1 core_clk}
}

# Power grid
set strap_width          3.2
set strap_pitch          60.0
set strap_offset         20.0
set memory_stripe_width  2.0
set memory_stripe_pitch  10.0
set memory_stripe_offset 3.0
set scan_band 40.0
