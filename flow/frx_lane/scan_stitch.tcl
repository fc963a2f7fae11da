# Lane scan stitching

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

open_stage 4_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Stitch one chain per clock domain in placement order
foreach entry $scan_chains {
    lassign $entry index clock
    set flops [scan_flops_of $clock]
    set chain [keep_first_stage_off_end [order_by_location $flops [dbu $scan_band]]]
    stitch_chain $chain scan_in\[$index\] scan_out\[$index\]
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
