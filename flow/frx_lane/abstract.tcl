# Lane abstract and timing view

source [file join [file dirname [info script]] .. common.tcl]

open_stage 5_stitch
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_slow $build_dir/${design}_slow.lib
puts "Wrote $design.lef and ${design}_slow.lib"
