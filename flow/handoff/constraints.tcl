# Standalone constraints of a routed level, and their check on the routed design

source [file join [file dirname [info script]] session.tcl]

set step [setting HANDOFF_STEP]
set reference_file [setting HANDOFF_FIGURES]
file mkdir [file dirname $reference_file]
read_corner_parasitics

# Allow these unconstrained endpoints, by design and mode
# The lane's Liberty times only the release of its reset pins, as a setup arc
# on the rising edge. The asserting edge is asynchronous and has no arc, so the
# top counts these pins as unconstrained in func, where the resets are bounded
# by set_max_delay alone. Flat timing times the same paths to the lanes' reset
# synchronizers.
set allowed_unconstrained {
    frx_top {func {u_lane*/rst_core_n u_lane*/rst_rx_n}}
}

# List the clocks with period, sources and propagation
proc clock_figures {} {
    set found {}
    foreach clock [all_clocks] {
        set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
        set propagated [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
        dict set found [get_name $clock] [list [format %.6f [get_property $clock period]] $sources $propagated]
    }
    return $found
}

# List the endpoints that check_setup finds unconstrained
# Output that can't be read stops the check, so that no count is guessed.
proc unconstrained_endpoints {file} {
    check_setup -verbose -unconstrained_endpoints > $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set count 0
    set names {}
    set counted 0
    foreach line $lines {
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
            set counted 1
        } elseif {$counted && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
            puts $line
        } elseif {[string trim $line] ne ""} {
            cannot_run "check_setup wrote a line that is not understood: $line"
        }
    }
    if {[llength $names] != $count} {
        cannot_run "check_setup counts $count unconstrained endpoints and lists [llength $names]"
    }
    return [lsort $names]
}

proc slack_figures {} {
    set found {}
    foreach corner [corner_names] {
        foreach {kind check} {max setup min hold} {
            dict set found "$corner $check" [corner_slack $corner $kind]
        }
    }
    return $found
}

proc all_figures {label} {
    progress "Timing $label"
    return [dict create clocks [clock_figures] \
                unconstrained [unconstrained_endpoints [file rootname $::reference_file]_$label.unconstrained] \
                slack [slack_figures]]
}

if {$step eq "write"} {

    # Read the project's constraints as sign-off does, and write them out
    set ::clock_tree_built 1
    set sdc [existing [setting SDC]]
    progress "Reading $sdc in mode [setting SIGNOFF_MODE]"
    read_sdc $sdc
    set out [setting HANDOFF_SDC_OUT]
    write_sdc -digits 6 $out

    # Drop the library from the driving cells
    # write_sdc names the library of the first corner read, the slow one, and a
    # session that reads only the typical or fast corner can't find it.
    set handle [open $out]
    set text [read $handle]
    close $handle
    set dropped [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
    set handle [open $out w]
    puts -nonewline $handle $text
    close $handle
    progress "Wrote $out, $dropped driving cells without their library"

    set figures [all_figures project]
    dict set figures source "$sdc in mode [setting SIGNOFF_MODE]"
    set handle [open $reference_file w]
    puts $handle $figures
    close $handle
    progress "Wrote $reference_file"
    puts "RESULT PASS"
    exit 0
}

# Read the standalone files in a session without the mode or the helper
if {[info exists ::env(SIGNOFF_MODE)]} {
    cannot_run "SIGNOFF_MODE is set, but the standalone files must not need it"
}
foreach file [setting HANDOFF_SDC_FILES] {
    set handle [open [existing $file]]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s|::env|SIGNOFF_MODE|clock_tree_built|at_mean_arrival} $text match]} {
        puts "FAIL standalone: $file still needs '[string trim $match]'"
        puts "RESULT FAIL"
        exit 1
    }
    if {[regexp -line {^\s*set_driving_cell .*-library (\S+)} $text -> library]} {
        puts "FAIL standalone: $file names the library $library, which only its own corner has"
        puts "RESULT FAIL"
        exit 1
    }
    progress "Reading $file"
    if {[catch {read_sdc $file} message]} {
        cannot_run "$file could not be read: $message"
    }
}
set handle [open $reference_file]
set project [read $handle]
close $handle
set standalone [all_figures standalone]

# Compare the clocks by name, period, sources and propagation
set failures 0
set rows {}
proc row {item project standalone verdict} {
    global rows failures
    lappend rows [list $item $project $standalone $verdict]
    if {$verdict ne "PASS"} {
        puts "FAIL $item: project $project, standalone $standalone"
        incr failures
    }
}
set project_clocks [dict get $project clocks]
set standalone_clocks [dict get $standalone clocks]
foreach name [lsort -unique [concat [dict keys $project_clocks] [dict keys $standalone_clocks]]] {
    set before [expr {[dict exists $project_clocks $name] ? [dict get $project_clocks $name] : "none"}]
    set after [expr {[dict exists $standalone_clocks $name] ? [dict get $standalone_clocks $name] : "none"}]
    row "clock $name" $before $after [expr {$before eq $after ? "PASS" : "FAIL"}]
}

# Compare the unconstrained endpoints, which must be none beyond the allowed ones
set patterns {}
if {[dict exists $allowed_unconstrained $design [setting HANDOFF_MODE]]} {
    set patterns [dict get $allowed_unconstrained $design [setting HANDOFF_MODE]]
}
set project_ends [dict get $project unconstrained]
set standalone_ends [dict get $standalone unconstrained]
set unexpected {}
foreach name $standalone_ends {
    set known 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {$known} {
        puts "Unconstrained, allowed: $name"
    } else {
        lappend unexpected $name
    }
}
row "unconstrained endpoints" [llength $project_ends] [llength $standalone_ends] \
    [expr {$project_ends eq $standalone_ends && ![llength $unexpected] ? "PASS" : "FAIL"}]
foreach name [lrange $unexpected 0 19] {
    puts "FAIL unconstrained: $name"
}

# Compare worst slack to the picosecond, and the failing ends
# The standalone constraints must also time the level without a negative
# slack, or above HANDOFF_MIN_SLACK where given.
set least_slack 0.0
if {[info exists ::env(HANDOFF_MIN_SLACK)]} {
    set least_slack $::env(HANDOFF_MIN_SLACK)
}
dict for {key figures} [dict get $project slack] {
    lassign $figures worst total failing
    lassign [dict get $standalone slack $key] worst_after total_after failing_after
    set same [expr {abs($worst - $worst_after) < 0.0005 && $failing == $failing_after && $worst_after >= $least_slack}]
    row "$key worst slack" [format "%.4f ns, %d failing" $worst $failing] \
        [format "%.4f ns, %d failing" $worst_after $failing_after] [expr {$same ? "PASS" : "FAIL"}]
}

# Print and keep the table
set lines [list "Constraints of $design in mode [setting HANDOFF_MODE]" \
               "project: [dict get $project source], read with the sign-off helper" \
               "standalone: [join [setting HANDOFF_SDC_FILES] {, }], read in a fresh session without SIGNOFF_MODE or the helper" \
               "design: $def_file with [setting HANDOFF_SPEF].<corner>.spef at [join [corner_names] { and }]" \
               "Unconstrained endpoints must be none beyond those allowed, and slack must agree to the picosecond and not be negative." ""]
lappend lines [format "%-26s %-34s %-34s %s" item project standalone result]
foreach item $rows {
    lassign $item name project_text standalone_text verdict
    lappend lines [format "%-26s %-34s %-34s %s" $name $project_text $standalone_text $verdict]
}
if {[llength $standalone_ends]} {
    lappend lines "" "Unconstrained endpoints ([llength $standalone_ends]), of which those matching '$patterns' are allowed"
    foreach name [lrange $standalone_ends 0 19] {
        lappend lines "  $name"
    }
    if {[llength $standalone_ends] > 20} {
        lappend lines "  and [expr {[llength $standalone_ends] - 20}] more"
    }
}
puts ""
puts [join $lines \n]
if {[info exists ::env(HANDOFF_REPORT)]} {
    set handle [open $::env(HANDOFF_REPORT) w]
    puts $handle [join $lines \n]
    close $handle
}
if {$failures} {
    puts "RESULT FAIL ($failures differences)"
    exit 1
}
puts "RESULT PASS"
exit 0
