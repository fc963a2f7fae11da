# Slack with lane views against slack flat

set view $::env(CHECK_VIEW)
set corners {slow fast}
set max_rows 20

source [file join [file dirname [info script]] flat_design.tcl]
if {$view eq "flat"} {
    bound_lane_crossings
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report_dir [setting CHECK_REPORT_DIR]
file mkdir $report_dir
set output [open $report_dir/views_vs_flat_$view.tsv w]

# Worst slack of a search, or an empty string
proc worst {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}

# A path end by name, which is a pin or a port
proc path_end {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    return $pin
}

# Clock arrival at the taps and at each lane's first clock buffer
progress "Reading clock arrivals"
foreach pin [get_pins -quiet clock_tap*/X] {
    puts $output [format "arrival\t%s\t%.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach instance $lane_instances {
    if {$view eq "flat"} {
        set pin [get_pins $instance/clkbuf_0_core_clk/A]
    } else {
        set pin [get_pins $instance/core_clk]
    }
    puts $output [format "arrival\t%s/core_clk\t%.4f" $instance [get_property $pin arrival_max_rise]]
}

# Worst top-level ends, found in the views run and looked up in both
progress "Timing the top-level ends"
foreach {kind corner} {max slow min fast} {
    set ends {}
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[regexp {^u_lane[0-9]+/} $pin]} {
            continue
        }
        lappend ends $pin
        if {[llength $ends] >= 3 * $max_rows} {
            break
        }
    }
    foreach pin $ends {
        puts $output [format "top_%s\t%s\t%s" $kind $pin [worst $kind $corner -to [path_end $pin]]]
    }
}

# Worst slack through each lane data pin
# With views a lane input ends a path and an output starts one; flat, the
# same pins are crossed.
progress "Timing through the lane pins"
foreach instance $lane_instances {
    set master_pins [get_pins $instance/*]
    foreach pin $master_pins {
        set name [get_full_name $pin]
        if {[regexp {/(core_clk|rxclk)$} $name]} {
            continue
        }
        set direction [get_property $pin direction]
        foreach {kind corner} {max slow min fast} {
            if {$view eq "flat"} {
                set slack [worst $kind $corner -through $pin]
            } elseif {$direction eq "input"} {
                set slack [worst $kind $corner -to $pin]
            } else {
                set slack [worst $kind $corner -from $pin]
            }
            puts $output [format "lane_%s\t%s\t%s" $kind $name $slack]
        }
    }
}
close $output
progress "Wrote $report_dir/views_vs_flat_$view.tsv"
puts "RESULT PASS"
exit 0
