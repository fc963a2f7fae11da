# Lane abstract and timing views

# Load only the corner of this view, because with several corners loaded every
# view would take the slow clock-to-output and hide hold misses at the top.
set view $::env(VIEW_CORNER)
if {$view ne "abstract"} {
    set timing_corners [list $view]
}
source [file join [file dirname [info script]] .. common.tcl]

puts "Opening 8_final"
read_db $build_dir/8_final.odb

if {$view eq "abstract"} {

    # Write the abstract
    file mkdir $build_dir/views
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
    puts "Wrote $design.lef"

} else {

    # Time the routed lane with its tree built
    # The SDC is read without its input drivers, which would count twice at the top.
    if {![info exists ::env(SDC_NO_DRIVERS)]} {
        error "views need SDC_NO_DRIVERS set"
    }
    set ::clock_tree_built 1
    read_timing
    extract_for_timing $build_dir/views/${design}_$view.spef
    report_clock_trees
    report_stage_timing

    # Write this corner's view
    write_timing_model -corner $view -library_name ${design}_$view $build_dir/views/${design}_$view.lib
    puts "Wrote ${design}_$view.lib"
}
