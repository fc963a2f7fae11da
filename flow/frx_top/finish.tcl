# Top fill and final database

set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/frx_top/clocks.tcl

open_stage 7_route

# Fill the rows with plain fill cells
# Decap cells are left out because their Metal1 breaks the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set antenna_count [check_antennas -report_file $build_dir/8_final_antenna.rpt]
puts "Antenna violations after fill: $antenna_count"

# Write the database before extraction, which drops the router's patches
write_verilog $build_dir/8_final.v
save_stage 8_final

# Report timing on extracted wires
extract_for_timing $build_dir/8_final_rc
report_taps
report_sram_clocks
report_clock_corners
report_stage_timing
foreach corner [corner_names] {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 3
    report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 3
}
report_design_area
