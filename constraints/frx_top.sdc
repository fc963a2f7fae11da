# Top level constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "frx_top.sdc: unknown mode $mode"
}

set lanes {0 1 2 3}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set rx_period 40.0
    set reg_period 40.0
    set core_setup_margin 1.2
    set rx_setup_margin 1.2
    set reg_setup_margin 1.2
} else {
    set core_period 6.6667
    set rx_period 7.9992
    set reg_period 25.0
    set core_setup_margin 0.2
    set rx_setup_margin 0.24
    set reg_setup_margin 0.75
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Each recovered clock is taken at 125 MHz plus 100 ppm.
foreach lane $lanes {
    create_clock -name rxclk$lane -period $rx_period [get_ports rxclk$lane]
    set_clock_uncertainty -setup $rx_setup_margin [get_clocks rxclk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rxclk$lane]
}

create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup $reg_setup_margin [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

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
set egress_inputs [get_ports egress_ready]
set egress_outputs [get_ports {egress_data* egress_valid egress_start egress_end egress_bytes* egress_error}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set test_controls [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[6] scan_in[8] scan_in[10] scan_in[12]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[6] scan_out[8] scan_out[10] scan_out[12]}]
set reg_scan_inputs [get_ports {scan_in[4]}]
set reg_scan_outputs [get_ports {scan_out[4]}]

set core_at_mean [at_mean_arrival core_clk]
set reg_at_mean [at_mean_arrival reg_clk]

if {$mode eq "func"} {

    # PHY interfaces
    # Each PHY abuts its lane and launches on the clock that enters here, so
    # its words are timed from rxclkN at the pin and not from the mean arrival.
    foreach lane $lanes {
        set phy_inputs [get_ports "rx${lane}_data* rx${lane}_k*"]
        set_input_delay -clock rxclk$lane -max 3.2 $phy_inputs
        set_input_delay -clock rxclk$lane -min 0.0 $phy_inputs
    }

    # Egress stream
    set_input_delay {*}$core_at_mean -max 3.6 $egress_inputs
    set_input_delay {*}$core_at_mean -min 0.0 $egress_inputs
    set_output_delay {*}$core_at_mean -max 3.6 $egress_outputs
    set_output_delay {*}$core_at_mean -min 0.0 $egress_outputs

    # Register port
    set_input_delay {*}$reg_at_mean -max 10.0 $reg_inputs
    set_input_delay {*}$reg_at_mean -min 0.0 $reg_inputs
    set_output_delay {*}$reg_at_mean -max 10.0 $reg_outputs
    set_output_delay {*}$reg_at_mean -min 0.0 $reg_outputs

    # Scan ports outside shift, a quarter of the period of their chain's clock
    set core_quarter [expr {0.25 * $core_period}]
    set_input_delay {*}$core_at_mean -max $core_quarter [concat $core_scan_inputs $test_controls]
    set_input_delay {*}$core_at_mean -min 0.0 [concat $core_scan_inputs $test_controls]
    set_output_delay {*}$core_at_mean -max $core_quarter $core_scan_outputs
    set_output_delay {*}$core_at_mean -min 0.0 $core_scan_outputs
    set reg_quarter [expr {0.25 * $reg_period}]
    set_input_delay {*}$reg_at_mean -max $reg_quarter $reg_scan_inputs
    set_input_delay {*}$reg_at_mean -min 0.0 $reg_scan_inputs
    set_output_delay {*}$reg_at_mean -max $reg_quarter $reg_scan_outputs
    set_output_delay {*}$reg_at_mean -min 0.0 $reg_scan_outputs
    set rx_quarter [expr {0.25 * $rx_period}]
    foreach lane $lanes {
        set chain [expr {5 + 2 * $lane}]
        set rx_at_mean [at_mean_arrival rxclk$lane]
        set_input_delay {*}$rx_at_mean -max $rx_quarter [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$rx_at_mean -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$rx_at_mean -max $rx_quarter [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$rx_at_mean -min 0.0 [get_ports "scan_out\[$chain\]"]
    }

    # Resets
    # Every reset asserts asynchronously and is released through the
    # synchronizer of its domain, in the lanes too. With test_mode at 1 the
    # pin reaches the domain directly, so each pin is bounded to every
    # register that it clears. The bound is the functional core_clk period
    # less 0.27 ns, for the reset tree that reaches the top and all four lanes.
    set reset_bound 6.4
    foreach lane $lanes {
        set_max_delay -ignore_clock_latency -from [get_ports rst_rx${lane}_n] $reset_bound
        set_false_path -hold -from [get_ports rst_rx${lane}_n]
    }
    set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $reset_bound
    set_false_path -hold -from [get_ports rst_core_n]
    set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $reset_bound
    set_false_path -hold -from [get_ports rst_reg_n]

} else {

    # Every port in shift, a quarter of the period
    # The tester holds every reset through the bypass, so resets are timed as
    # plain inputs of their own domain here.
    set core_side [concat $egress_inputs $core_scan_inputs $test_controls [get_ports rst_core_n]]
    set_input_delay {*}$core_at_mean -max 10.0 $core_side
    set_input_delay {*}$core_at_mean -min 0.0 $core_side
    set_output_delay {*}$core_at_mean -max 10.0 [concat $egress_outputs $core_scan_outputs]
    set_output_delay {*}$core_at_mean -min 0.0 [concat $egress_outputs $core_scan_outputs]
    set reg_side [concat $reg_inputs $reg_scan_inputs [get_ports rst_reg_n]]
    set_input_delay {*}$reg_at_mean -max 10.0 $reg_side
    set_input_delay {*}$reg_at_mean -min 0.0 $reg_side
    set_output_delay {*}$reg_at_mean -max 10.0 [concat $reg_outputs $reg_scan_outputs]
    set_output_delay {*}$reg_at_mean -min 0.0 [concat $reg_outputs $reg_scan_outputs]
    foreach lane $lanes {
        set chain [expr {5 + 2 * $lane}]
        set rx_at_mean [at_mean_arrival rxclk$lane]
        set rx_side [get_ports "rx${lane}_data* rx${lane}_k* rst_rx${lane}_n scan_in\[$chain\]"]
        set_input_delay {*}$rx_at_mean -max 10.0 $rx_side
        set_input_delay {*}$rx_at_mean -min 0.0 $rx_side
        set_output_delay {*}$rx_at_mean -max 10.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$rx_at_mean -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# Crossings between reg_clk and core_clk
# Configuration and counter reads cross by handshakes whose request and
# acknowledge pass two-flop synchronizers, and the data they qualify is held
# while they cross. Only the delay is bounded, to the functional core_clk
# period less 0.27 ns in both directions, so the data settles before the
# synchronized qualifier uses it.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 6.4
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 6.4
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Crossings from core_clk into the lanes' receive side
# scan_en and test_mode are timed from core_clk and also reach the receive
# side of every lane, whose registers take rxclkN. Both are static in
# functional use, so the path from the west edge into each lane is bounded
# to 7.0 ns, within one period of the receiving rxclkN.
foreach lane $lanes {
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxclk$lane] 7.0
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk$lane]
}
