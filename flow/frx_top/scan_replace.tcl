# Top scan flop swap

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

open_stage 1_floorplan
replace_scan_flops
report_design_area

save_stage 2_scan
