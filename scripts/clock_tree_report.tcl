# Clock insertion and skew, flat

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir [setting CHECK_REPORT_DIR]
file mkdir $report_dir

# Limits by clock, insertion then skew in ns
set limits {
    core_clk {5.1 0.6}
    rxclk*   {2.7 0.5}
    reg_clk  {2.7 0.5}
}

proc clock_limits {clock} {
    foreach {pattern pair} $::limits {
        if {[string match $pattern $clock]} {
            return $pair
        }
    }
    return {}
}

# Time the tree without derate
# Insertion and skew are figures of the tree at each corner, so the on-chip
# derate that the slack check adds is taken out here.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Count the sinks: register and SRAM clock pins
set sinks [llength [all_registers -clock_pins]]
progress "The tree drives $sinks register and SRAM clock pins"

# Count each clock's own sinks
set clock_sinks {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend clock_sinks "$clock [llength [all_registers -clock $clock -clock_pins]]"
}
progress "Sinks by clock: [join $clock_sinks {, }]"

# Follow each clock gate through its buffers to its register clock pins
# A gated sink that no clock reaches is left out of the latency report,
# so it is counted here and fails the check.
proc sinks_behind {pin} {
    set sinks {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_sequential] || [string match RM_* [get_property $cell ref_name]]} {
            lappend sinks $load
        } elseif {[string match sg13g2_buf* [get_property $cell ref_name]] || [string match sg13g2_slgcp* [get_property $cell ref_name]]} {
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend sinks {*}[sinks_behind $output]
            }
        }
    }
    return $sinks
}

set clocked [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] [get_name $clock]
    }
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set gated_sinks 0
set unreached {}
foreach gate $gates {
    foreach sink [sinks_behind [get_pins [get_full_name $gate]/GCLK]] {
        incr gated_sinks
        if {![dict exists $clocked [get_full_name $sink]]} {
            lappend unreached "[get_full_name $sink] behind [get_full_name $gate]"
        }
    }
}
progress "[llength $gates] clock gates drive $gated_sinks register clock pins"
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $gates] > 0 && $gated_sinks == 0} {
    cannot_run "no register clock pin was found behind the [llength $gates] clock gates"
}

# Report the latency of every clock at each corner
# The report is written to a file and read back, because capturing it in a
# variable loses the corner option.
set failures $setup_failures
set rows {}
foreach corner $corners {
    progress "Reporting clock latency at $corner"
    set file $report_dir/clock_latency_$corner.rpt
    report_clock_latency -scenes $corner -include_internal_latency -digits 4 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle

    # Take the rising edge of each clock
    set found 0
    foreach block [lrange [split [string map [list "\nClock " "\x01"] "\n$text"] "\x01"] 1 end] {
        set clock [lindex [split $block] 0]
        set rise [lindex [split [string map {"fall -> fall" \x02} $block] \x02] 0]
        if {![regexp {\n\s*([-0-9.]+)\s+network latency (\S+)} $rise -> earliest earliest_pin]
            || ![regexp {\n\s+([-0-9.]+) network latency (\S+)\n-+} $rise -> latest latest_pin]
            || ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) source latency} $rise -> source_min source_max]} {
            cannot_run "the latency report of $clock at $corner could not be read ($file)"
        }
        incr found
        set skew [expr {$latest - $earliest}]
        lassign [clock_limits $clock] insertion_limit skew_limit
        if {$insertion_limit eq ""} {
            puts "FAIL $clock: no limit is set for this clock"
            incr failures
            continue
        }
        set verdict PASS
        if {$latest > $insertion_limit} {
            puts [format "FAIL %s %s insertion: %.3f ns at %s, limit %.1f ns" $clock $corner $latest $latest_pin $insertion_limit]
            set verdict FAIL
        }
        if {$skew > $skew_limit} {
            puts [format "FAIL %s %s skew: %.3f ns from %s to %s, limit %.1f ns" $clock $corner $skew $earliest_pin $latest_pin $skew_limit]
            set verdict FAIL
        }
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend rows [list $clock $corner $earliest $latest $skew $insertion_limit $skew_limit $verdict $earliest_pin $latest_pin]
    }
    if {!$found} {
        cannot_run "no clock in the latency report at $corner ($file)"
    }
}

# Fail on every sink that no clock reaches
if {[llength $unreached] > 0} {
    puts "FAIL gated sinks: [llength $unreached] register clock pins behind a clock gate are reached by no clock, first [lindex $unreached 0]"
    incr failures
}
if {[llength $unclocked] > 0} {
    puts "FAIL unclocked sinks: [llength $unclocked] register clock pins are reached by no clock, first [lindex $unclocked 0]"
    incr failures
}

# Print the table
set lines {}
lappend lines "Clock insertion and skew of $design, mode $mode, without derate, $sinks sinks"
lappend lines "Sinks by clock: [join $clock_sinks {, }]"
lappend lines "Clock gates: [llength $gates], driving $gated_sinks sinks, [llength $unreached] of them reached by no clock; [llength $unclocked] sinks in all reached by no clock"
lappend lines [format "%-9s %-5s %9s %9s %9s %11s %11s  %s" clock corner "min (ns)" "max (ns)" "skew (ns)" "max ins (ns)" "max skew (ns)" result]
foreach row [lsort -index 0 $rows] {
    lappend lines [format "%-9s %-5s %9.3f %9.3f %9.3f %11.1f %11.1f  %s" {*}[lrange $row 0 7]]
}
set report [open $report_dir/clock_tree.txt w]
puts $report [join $lines \n]
puts $report ""
foreach row $rows {
    lassign $row clock corner earliest latest skew insertion_limit skew_limit verdict earliest_pin latest_pin
    puts $report "$clock $corner earliest $earliest_pin, latest $latest_pin"
}
close $report
puts ""
puts [join $lines \n]
if {$failures} {
    puts "RESULT FAIL ($failures failures)"
    exit 1
}
puts "RESULT PASS"
exit 0
