# Routed level for the hand-off views

# The corners of the session come first, because common.tcl reads the Liberty by them
if {[info exists ::env(HANDOFF_CORNERS)]} {
    set timing_corners $::env(HANDOFF_CORNERS)
}
source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir .. scripts check_helpers.tcl]

# Read the final DEF that sign-off reads
set def_file [existing [setting HANDOFF_DEF]]
progress "Reading $def_file"
read_def $def_file

# Read the parasitics of each corner of the session
proc read_corner_parasitics {} {
    foreach corner [corner_names] {
        set file [existing [setting HANDOFF_SPEF].$corner.spef]
        progress "Reading $file for corner $corner"
        if {![read_spef -corner $corner $file]} {
            cannot_run "$file could not be read"
        }
    }
}
