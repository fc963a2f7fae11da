# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir [setting CHECK_REPORT_DIR]
file mkdir $report_dir

bound_lane_crossings

# Apply the sign-off derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Time both checks at each corner
set failures $setup_failures
set rows {}
set by_level {}
set worst_end {}
foreach corner $corners {
    foreach {kind check} {max setup min hold} {
        progress "Timing $check at $corner in $mode"
        # Read each search before the next one, which frees its paths
        set worst_slack ""
        foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 \
                          -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
            }
        }
        if {$worst_slack eq ""} {
            cannot_run "no $check path found at $corner"
        }
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
            set slack [get_property $path slack]
            if {$slack < 0.0} {
                set total [expr {$total + $slack}]
                incr failing
                set endpoint [get_full_name [get_property $path endpoint]]
                set level [expr {[regexp {^(u_lane[0-9]+)/} $endpoint -> lane] ? $lane : $design}]
                dict incr by_level "$mode $corner $check $level"
                if {![dict exists $worst_end "$mode $corner $check $level"]
                    || $slack < [lindex [dict get $worst_end "$mode $corner $check $level"] 0]} {
                    dict set worst_end "$mode $corner $check $level" [list $slack $endpoint]
                }
            }
        }
        set verdict [expr {$failing ? "FAIL" : "PASS"}]
        if {$failing} {
            incr failures
        }
        lappend rows [list $corner $check $worst_slack $total $failing $verdict]
        puts [format "%s %s %s %s: worst slack %.3f ns, total negative %.3f ns, %d ends failing" \
                  $verdict $mode $corner $check $worst_slack $total $failing]

        # Keep the worst paths for the reader
        report_checks -path_delay $kind -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 3 > $report_dir/flat_timing_${mode}_${corner}_$check.rpt
    }
}

# Print the table
puts ""
puts "Flat timing of $design, mode $mode"
puts [format "%-6s %-6s %12s %12s %8s %s" corner check "worst (ns)" "total (ns)" failing result]
foreach row $rows {
    lassign $row corner check worst total failing verdict
    puts [format "%-6s %-6s %12.3f %12.3f %8d %s" $corner $check $worst $total $failing $verdict]
}
if {[dict size $by_level]} {
    puts ""
    puts "Failing ends by level"
    dict for {key count} $by_level {
        lassign [dict get $worst_end $key] slack endpoint
        puts [format "%-30s %6d ends, worst %.3f ns at %s" $key $count $slack $endpoint]
    }
}
if {$failures} {
    puts "RESULT FAIL ($failures of [llength $rows] checks with negative slack)"
    exit 1
}
puts "RESULT PASS"
exit 0
