# Lane global placement

source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# Legalize, then set the spare clusters into free sites
detailed_placement
source $flow_dir/spares.tcl
place_spare_clusters
check_placement
report_design_area

save_stage 4_place
