# Timing view of a routed level at one corner

# Only this corner is loaded, because with several corners every view would
# take the slow clock-to-output and hide hold misses at the chip.
set corner [string trim $::env(HANDOFF_CORNERS)]
source [file join [file dirname [info script]] session.tcl]
if {[llength $corner] != 1} {
    cannot_run "one corner per session, not '$corner'"
}

# Time the routed level as the flow times its partitions
# The SDC is read without its input drivers, which the chip's own drivers replace.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    cannot_run "timing views need SDC_NO_DRIVERS set"
}
read_corner_parasitics
set ::clock_tree_built 1
read_sdc [existing [setting SDC]]
report_stage_timing

# Write this corner's view
set file [setting HANDOFF_OUT]/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $file
progress "Wrote $file"
puts "RESULT PASS"
