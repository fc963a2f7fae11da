# Lane flow settings

set memory_masters    {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition_masters {}

# Outline
# The die and the pins are release 1.1's, so the outline stays as it was.
set pin_table          [file join [file dirname [info script]] .. handoff release_1_1_pins.csv]
set die_width          852.48
set die_height         1081.08
set target_utilization 0.52
set core_margin_x      4.8
set core_margin_y      3.78
set phy_corridor       140.0
set macro_halo         10.0

# SRAM places, as {instance orientation x y} with the origin at the lower left
# Both SRAMs stand against the core's west edge and face each other across a
# band: the even SRAM at the south edge in FS with its pins north, the odd SRAM
# in N with its pins south. The band holds both SRAMs' port registers and read
# capture flops and the receive logic, beside the PHY pins, so that the PHY
# wires cross no strip beside a macro. The odd SRAM stands between the
# west-edge scan pins: scan_in at y = 347.66 and 348.50 um below it, scan_out
# at 538.34 um above it. Its bottom at 365.32 um puts its lower halo edge on a
# row edge (3.78 um rows from y = 3.78 um) 6.8 um above scan_in, and its upper
# halo edge at 512.29 um, 26 um below scan_out. The band's rows run from
# 151.20 to 355.32 um (204 um). Both stand as far east as the PHY pins allow
# (east edge 717.95 um, the first PHY pin at 717.98 um), which leaves a
# 10.3 um slot west of them for wires.
set memory_places {
    u_buffer_even.u_macro MX 15.12 3.78
    u_buffer_odd.u_macro  R0 15.12 365.32
}

# Routing and supply
set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_pin_layer TopMetal1

# Placement
set place_density 0.60

# SRAM read capture
# The kit's fanout limit is 8, so a read data bit with more loads drives
# seven of them and one buffer for the rest.
set capture_fanout 8
set capture_buffer sg13g2_buf_2

# The header prefetch flop stays on the pin and the buffer takes two capture
# group flops, whose gated clock arrives later.
set capture_direct      u_header_prefetch.*
set capture_scan_buffer sg13g2_buf_8
set receive_scan_buffer sg13g2_buf_16
set scan_tree_upper     sg13g2_inv_16
set scan_tree_lower     sg13g2_inv_8
set scan_tree_fanout    8

# Receive logic whose flops lie in the band
set receive_modules {^(u_word_align|u_delineate|u_crc_check|u_buffer_write|u_flush_rx|u_rx_reset_sync)\.}

# Read capture clock
# The eight capture gates hang from the even SRAM's branch this many levels
# below the clock pin's net, through one buffer. At level 1, the root
# buffer's output, the routed capture flops arrive about 0.23 ns after the
# latest other core_clk flop, which the read paths use. At level 0 the
# lane's insertion narrows from 0.93 to 1.34 ns to 0.93 to 1.19 ns, but the
# mean arrival that the port budgets follow stayed as late, and scan_en
# into rxclk ended at -0.015 ns in sign-off (run 37).
set capture_gate_pattern    {u_cell_stage.group*.u_clock_gate.u_gate}
set capture_clock_tap_level 1
set capture_clock_buffer    sg13g2_buf_16

# SRAM read clock
# B_CLK is driven from this many levels above its leaf, through a buffer of
# its own beside the pin, or stays on its leaf at zero. With the buffer, one
# level arrives at the leaf's time. Two made the even B_CLK 0.2 ns early
# against its flops and the earliest core_clk sink of the chip, with a flat
# skew of 0.662 ns against the limit of 0.6 once the lane's placement
# changed, and three gave 0.724 ns. The even SRAM's read paths close with
# one level, the odd SRAM's on its leaf.
set memory_clock_levels {
    u_buffer_even.u_macro 1
    u_buffer_odd.u_macro  0
}
set memory_clock_buffer sg13g2_buf_8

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
set spare_prefix     lane_spare
set spare_cluster_registers 320
set spare_clusters_least    10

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

# Stage constraints
# At the top, scan_en and test_mode reach the farthest lane about 1 ns after
# their pin, which the lane's own quarter-period budget leaves out, so the
# stages take them that much later. Their bound into rxclk keeps its room.
set scan_control_top_reach 1.2

proc design_constraints {} {
    global scan_control_top_reach
    set controls [get_ports {scan_en test_mode}]
    set period [get_property [get_clocks core_clk] period]
    set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.25 * $period + $scan_control_top_reach}] $controls
    set_max_delay -ignore_clock_latency -from $controls -to [get_clocks rxclk] [expr {4.0 + $scan_control_top_reach}]
    puts [format "Stage budget of scan_en and test_mode: %.3f ns" [expr {0.25 * $period + $scan_control_top_reach}]]
}
