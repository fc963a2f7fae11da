# Top flow settings

set memory_masters    {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set partition_masters {frx_lane}

# Outline
# The die is release 1.1's, so the pins and the outline stay as they were.
# The lane row sets its width, and the area of release 1.1's netlist its height.
set die_width          3533.16
set die_height         1958.04
set pin_table          [file join [file dirname [info script]] .. handoff release_1_1_pins.csv]
set target_utilization 0.50
set lane_edge          37.8
set lane_channel       20.16
set core_margin_x      4.8
set core_margin_y      7.56
set min_band_height    120.0
set buffer_row_end     2900.0
set buffer_row_channel 70.0
set row2_clearance     40.0
set egress_corner      670.0
set macro_halo         10.0

# Reorder buffer rows by instance name, as regular expressions that take bank0 and bank[0] alike
set bank0_pattern {bank\\?\[?0\\?\]?[._]}
set bank1_pattern {bank\\?\[?1\\?\]?[._]}

# Routing and supply
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set supply_pin_layer TopMetal2

# Power grid
set strap_width          3.2
set strap_spacing        4.0
set strap_pitch          60.0
set top_strap_width      10.0
set top_strap_pitch      50.0
set strip_strap_width    2.4
set wide_spacing         5.0
set memory_stripe_width  2.0
set memory_stripe_pitch  10.0
set memory_stripe_offset 3.0
set memory_reach         16.0

# Placement
set place_density 0.60

# Region of the register file beside its port, from the west edge
set regs_region_width       400.0
set regs_region_half_height 250.0

# Spare cells
# Every cluster holds these spares, each gate input tied through a tie cell of
# its own cluster. The mix and spacing are derived in the specification.
set spare_kinds {
    sg13g2_sdfrbpq_1 1
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_inv_1     1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_a22oi_1   1
    sg13g2_mux2_1    1
    sg13g2_buf_4     1
}
set spare_tie_master      sg13g2_tielo
set spare_tie_high_master sg13g2_tiehi
set spare_tie_fanout 8

# The spare flop holds D low and RESET_B high on its cluster's ties, and its
# CLK, SCE and SCD are wired as any scan flop of the domain around it: the
# clock of most of the registers nearest the cluster.
set spare_flop_ties {D low RESET_B high}
set spare_domain_registers 16

# Gates whose inputs are held high, so that the tie-high cell that the flop
# needs takes them and a cluster needs one tie-low cell less
set spare_high_kinds {sg13g2_nand2_1 sg13g2_o21ai_1}
set spare_reach      200.0
set spare_plan_reach 190.0
set spare_prefix     top_spare
set spare_cluster_registers 256
set spare_clusters_least    35

# Scan chains as {scan_in index, clock port}, several on one clock share its flops
set scan_chains {
    {0 core_clk}
    {1 core_clk}
    {2 core_clk}
    {3 core_clk}
    {4 reg_clk}
}
set scan_band 40.0

# Stitch the flops of one clock net after another, each net's nearest
# first, so that scan links stay on one branch of the clock tree. The value
# location gives release 3.1's serpentine over bands of scan_band.
set scan_order clock_net

# Clock tree
# The lane's own core_clk insertion comes from the routed lane's view stage
# (lane_insertion_min and lane_insertion_max), so a lane change moves the
# top's balance. The top reaches each lane pin that much ahead of its flops.
if {[info exists ::env(PARTITION_DIR)] && [file exists $::env(PARTITION_DIR)/frx_lane/frx_lane_insertion.tcl]} {
    source $::env(PARTITION_DIR)/frx_lane/frx_lane_insertion.tcl
}

# Stage constraints
# The lane views count the lane's own rxclk insertion against the SDC's
# bound on core_clk to rxclkN crossings, which flat timing does not, so the
# stages bound those crossings by that insertion less than the SDC does.
set lane_crossing_bound 7.0

proc design_constraints {} {
    global lane_crossing_bound lane_rx_insertion_max
    if {![info exists lane_rx_insertion_max]} {
        return
    }
    set bound [expr {$lane_crossing_bound - $lane_rx_insertion_max}]
    foreach clock [get_clocks rxclk*] {
        set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $clock $bound
    }
    puts [format "Stage bound on core_clk to rxclk crossings: %.3f ns" $bound]
}

# Routed ECO
# Weak drivers on the paths below the ECO's margin take a stronger drive.
set eco_upsize 1
