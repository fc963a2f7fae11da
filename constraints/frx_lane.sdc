# Lane partition constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "frx_lane.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set rx_period 40.0
    set core_setup_margin 1.2
    set rx_setup_margin 1.2
} else {
    set core_period 6.6667
    set rx_period 7.9992
    set core_setup_margin 0.2
    set rx_setup_margin 0.24
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The recovered clock is taken at 125 MHz plus 100 ppm.
create_clock -name rxclk -period $rx_period [get_ports rxclk]
set_clock_uncertainty -setup $rx_setup_margin [get_clocks rxclk]
set_clock_uncertainty -hold 0.05 [get_clocks rxclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls
if {$mode eq "shift"} {
    # Shift runs with scan_en and test_mode at 1, so the scan muxes, clock
    # gates and reset bypass are timed in their shift positions.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is 0 in functional use, which keeps the reset bypass on the
    # synchronized resets. scan_en stays free, so capture is timed too.
    set_case_analysis 0 [get_ports test_mode]
}

# Drive inputs and load outputs
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.030 [all_outputs]

# Name the port groups
set phy_inputs [get_ports {rx_data* rx_k*}]
set core_inputs [get_ports {head_pop head_skip lookup_valid lookup_source* lookup_sequence* counter_select* counter_clear}]
set core_outputs [get_ports {head_valid head_kind* head_slot* head_gap head_start head_length* head_source* head_sequence* beat_valid beat_data* lookup_done lookup_hit lookup_start lookup_length* lookup_slot* counter_value* lane_up}]
set rx_scan_inputs [get_ports {scan_in[0]}]
set rx_scan_outputs [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1]}]
set core_scan_outputs [get_ports {scan_out[1]}]
set test_controls [get_ports {scan_en test_mode}]
set rx_reset [get_ports rst_rx_n]
set core_reset [get_ports rst_core_n]

if {$mode eq "func"} {

    # PHY interface
    # The PHY abuts the block and launches on the clock that enters here, so
    # its words are timed from rxclk at the pin and not from the mean arrival.
    set_input_delay -clock rxclk -max 3.2 $phy_inputs
    set_input_delay -clock rxclk -min 0.0 $phy_inputs

    # Core side toward the top
    # Both ends are registered with up to 1,500 um of wire between them. The
    # top keeps 60% of the period (4.00 ns) from its register to the lane pin
    # and from the lane pin to its register, so the lane keeps 40% inside.
    set core_budget [expr {0.6 * $core_period}]
    set core_at_mean [at_mean_arrival core_clk]
    set_input_delay {*}$core_at_mean -max $core_budget $core_inputs
    set_input_delay {*}$core_at_mean -min 0.0 $core_inputs
    set_output_delay {*}$core_at_mean -max $core_budget $core_outputs
    set_output_delay {*}$core_at_mean -min 0.0 $core_outputs

    # Scan ports outside shift, a quarter of the period
    set_input_delay {*}$core_at_mean -max [expr {0.25 * $core_period}] [concat $core_scan_inputs $test_controls]
    set_input_delay {*}$core_at_mean -min 0.0 [concat $core_scan_inputs $test_controls]
    set_output_delay {*}$core_at_mean -max [expr {0.25 * $core_period}] $core_scan_outputs
    set_output_delay {*}$core_at_mean -min 0.0 $core_scan_outputs
    set rx_at_mean [at_mean_arrival rxclk]
    set_input_delay {*}$rx_at_mean -max [expr {0.25 * $rx_period}] $rx_scan_inputs
    set_input_delay {*}$rx_at_mean -min 0.0 $rx_scan_inputs
    set_output_delay {*}$rx_at_mean -max [expr {0.25 * $rx_period}] $rx_scan_outputs
    set_output_delay {*}$rx_at_mean -min 0.0 $rx_scan_outputs

    # Resets
    # Both resets assert asynchronously and are released through their own
    # synchronizer. With test_mode at 1 the pin reaches the domain directly,
    # so the pin is bounded to every register that it clears.
    set_max_delay -ignore_clock_latency -from $rx_reset 4.0
    set_false_path -hold -from $rx_reset
    set_max_delay -ignore_clock_latency -from $core_reset 4.0
    set_false_path -hold -from $core_reset

} else {

    # Every port in shift, a quarter of the period
    # The tester holds every reset through the bypass, so resets are timed as
    # plain inputs of their own domain here.
    set core_at_mean [at_mean_arrival core_clk]
    set rx_at_mean [at_mean_arrival rxclk]
    set core_side [concat $core_inputs $core_scan_inputs $test_controls $core_reset]
    set rx_side [concat $phy_inputs $rx_scan_inputs $rx_reset]
    set_input_delay {*}$core_at_mean -max 10.0 $core_side
    set_input_delay {*}$core_at_mean -min 0.0 $core_side
    set_output_delay {*}$core_at_mean -max 10.0 [concat $core_outputs $core_scan_outputs]
    set_output_delay {*}$core_at_mean -min 0.0 [concat $core_outputs $core_scan_outputs]
    set_input_delay {*}$rx_at_mean -max 10.0 $rx_side
    set_input_delay {*}$rx_at_mean -min 0.0 $rx_side
    set_output_delay {*}$rx_at_mean -max 10.0 $rx_scan_outputs
    set_output_delay {*}$rx_at_mean -min 0.0 $rx_scan_outputs
}

# Crossings between rxclk and core_clk
# The two clocks are asynchronous. Every path between them ends on a
# synchronizer or on data that a synchronized pointer or flag qualifies, so
# only its delay is bounded. The bound is the 4.0 ns datapath limit of the
# Gray pointer buses, and it holds for the status array and the event flags
# as well.
set_max_delay -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks core_clk] 4.0
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxclk] 4.0
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk]
