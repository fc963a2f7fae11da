# Lane routing

set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common.tcl]

open_stage 6_cts
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Global route
# Metal2 is kept clear for pin access, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
global_route -congestion_report_file $build_dir/7_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing

# Repair timing on the global routes
# The scan_en trunk through the west slot and the receive logic's long nets
# read up to 0.3 ns slower once extracted than on the global routes, so
# setup is repaired with that much margin.
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1

# Buffer each port that still meets logic directly
# Sign-off wants a buffer at every port that switches. Inverters and the hold
# delay cells that repair put there count as buffers.
set port_buffer sg13g2_buf_4
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk rxclk}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        set master [[$iterm getInst] getMaster]
        if {$facing && ![regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
            lappend buffered [$bterm getName]
            break
        }
    }
}
foreach name $buffered {
    insert_buffer -buffer_cell $port_buffer -net [[[ord::get_db_block] findBTerm $name] getNet] getName] \
        -buffer_name port_buffer -net_name port_net
}
puts "Port buffers inserted: [llength $buffered]"
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_trees
report_stage_timing

# Protect long nets from antenna charge
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 10
check_placement
global_connect
check_antennas -report_file $build_dir/7_route_antenna_global.rpt

# Detailed route on up to eight threads
set_thread_count 8
detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/7_route_drc.rpt \
    -verbose 1
set_thread_count 4

# Count what the router and the antenna check leave
set report [open $build_dir/7_route_drc.rpt]
set drc_text [read $report]
close $report
set drc_count [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    error "7_route_drc.rpt is not empty but lists no violation"
}
puts "Router violations after detailed route: $drc_count"
set antenna_count [check_antennas -report_file $build_dir/7_route_antenna.rpt]
puts "Antenna violations after detailed route: $antenna_count"

save_stage 7_route
