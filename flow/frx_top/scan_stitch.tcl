# Top scan stitching

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

open_stage 4_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Split each clock's flops in placement order over its chains
foreach clock [lsort -unique [lmap entry $scan_chains {lindex $entry 1}]] {
    set indexes [lmap entry $scan_chains {expr {[lindex $entry 1] eq $clock ? [lindex $entry 0] : [continue]}}]
    set flops [order_by_location [scan_flops_of $clock] [dbu $scan_band]]
    set size [expr {int(ceil([llength $flops] / double([llength $indexes])))}]
    foreach index $indexes {
        set chain [keep_first_stage_off_end [lrange $flops 0 [expr {$size - 1}]]]
        set flops [lrange $flops $size end]
        stitch_chain $chain scan_in\[$index\] scan_out\[$index\]
    }
}

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
check_routability -report_file $build_dir/congestion.rpt

save_stage 5_stitch
