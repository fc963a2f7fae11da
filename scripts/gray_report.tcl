# Gray pointer bus report

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir [setting CHECK_REPORT_DIR]
set report_file [setting CHECK_GRAY_REPORT]
file mkdir $report_dir
file mkdir [file dirname $report_file]

# Limits in ns and bus width
set datapath_limit 4.0
set spread_limit 1.0
set width 10

# Buses: name, launch register, first synchronizer stage
set buses {
    write u_buffer_write.write_pointer_gray u_write_pointer_sync.stage1
    read  u_read_pointer.read_pointer_gray  u_read_pointer_sync.stage1
}

# Find the register of each bit of a bus by its name
proc bus_cells {prefix base pin_name} {
    set pattern "^[string map {. \\. [ \\[ ] \\]} $prefix$base]\\\[(\[0-9\]+)\\\]"
    set found {}
    foreach cell [get_cells -hierarchical "*[lindex [split $base .] end]*"] {
        set name [get_full_name $cell]
        if {![regexp $pattern $name -> bit]} continue
        set pin {}
        foreach candidate [get_pins -of_objects $cell] {
            if {[get_property $candidate lib_pin_name] eq $pin_name} {
                set pin $candidate
            }
        }
        if {$pin eq ""} continue
        if {[dict exists $found $bit]} {
            cannot_run "two registers for bit $bit of $prefix$base"
        }
        dict set found $bit $pin
    }
    return $found
}

# Read the last arrival of a list and the data arrival from a JSON path report
proc path_figures {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {"source_clock_path": \[(.*?)\],\s*"source_path": \[(.*?)\],} $text -> clock_path data_path]} {
        return {}
    }
    set clock_arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} $clock_path]
    set data_arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} $data_path]
    if {![llength $clock_arrivals] || ![llength $data_arrivals]} {
        return {}
    }
    set insertion [expr {[lindex $clock_arrivals end] * 1e9}]
    set arrival [expr {[lindex $data_arrivals end] * 1e9}]
    return [list $insertion [expr {$arrival - $insertion}] $arrival]
}

set prefixes [expr {[llength $lane_instances] ? [lmap instance $lane_instances { string cat $instance / }] : [list ""]}]
set failures $setup_failures
set summary {}
set tables {}
foreach prefix $prefixes {
    foreach {bus launch_base capture_base} $buses {
        set label "[expr {$prefix eq {} ? $design : [string trimright $prefix /]}] $bus"
        set launches [bus_cells $prefix $launch_base CLK]
        set captures [bus_cells $prefix $capture_base D]
        progress "$label pointer: [dict size $launches] launch and [dict size $captures] capture registers"
        if {[dict size $launches] != $width || [dict size $captures] != $width} {
            cannot_run "$label pointer should have $width launch and $width capture registers"
        }

        foreach corner $corners {
            set rows {}
            for {set bit 0} {$bit < $width} {incr bit} {
                set from [dict get $launches $bit]
                set to [dict get $captures $bit]
                set file $report_dir/gray_path.json
                report_checks -from $from -to $to -path_delay max -scenes $corner -format json -digits 4 > $file
                set figures [path_figures $file]
                if {![llength $figures]} {
                    cannot_run "no path from [get_full_name $from] to [get_full_name $to] at $corner"
                }
                lappend rows [list $bit {*}$figures [get_full_name $from] [get_full_name $to]]
            }

            # Judge the bus at this corner
            set worst [lindex [lsort -real -index 2 $rows] end]
            set arrivals [lsort -real [lmap row $rows { lindex $row 3 }]]
            set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
            set verdict PASS
            if {[lindex $worst 2] > $datapath_limit} {
                puts [format "FAIL %s %s datapath: bit %d takes %.3f ns, limit %.1f ns" $label $corner \
                          [lindex $worst 0] [lindex $worst 2] $datapath_limit]
                set verdict FAIL
            }
            if {$spread > $spread_limit} {
                puts [format "FAIL %s %s spread: %.3f ns, limit %.1f ns" $label $corner $spread $spread_limit]
                set verdict FAIL
            }
            if {$verdict eq "FAIL"} {
                incr failures
            }
            lappend summary [list $label $corner [lindex $worst 0] [lindex $worst 2] $spread $verdict]

            # Keep the bits for the hand-off table
            lappend tables "$label pointer, $corner corner"
            lappend tables [format "%4s %14s %14s %14s  %s" bit "launch clk (ns)" "datapath (ns)" "arrival (ns)" "launch -> first stage"]
            foreach row $rows {
                lassign $row bit insertion datapath arrival from to
                lappend tables [format "%4d %14.3f %14.3f %14.3f  %s -> %s" $bit $insertion $datapath $arrival $from $to]
            }
            lappend tables [format "worst datapath %.3f ns (limit %.1f), arrival spread %.3f ns (limit %.1f), %s" \
                                [lindex $worst 2] $datapath_limit $spread $spread_limit $verdict]
            lappend tables ""
        }
    }
}

# Name the commit that the report comes from
set repository [file dirname [file dirname [file normalize [info script]]]]
if {[catch {exec -ignorestderr git -C $repository rev-parse HEAD} revision]
    || [catch {exec -ignorestderr git -C $repository status --porcelain} changes]} {
    cannot_run "the commit of $repository can't be read"
}
set tree [expr {[string trim $changes] eq "" ? "clean" : "with uncommitted changes"}]

# Write the hand-off report and print the summary
set lines {}
lappend lines "Gray pointer buses of $design, mode $mode, with the constraints' derate"
lappend lines "Commit $revision, tree $tree"
lappend lines [format "%-16s %-5s %9s %14s %12s  %s" bus corner "worst bit" "datapath (ns)" "spread (ns)" result]
foreach row $summary {
    lappend lines [format "%-16s %-5s %9d %14.3f %12.3f  %s" {*}$row]
}
set report [open $report_file w]
puts $report [join $lines \n]
puts $report ""
puts $report "Datapath runs from the launch register's clock pin to the first stage's D pin."
puts $report "Arrival adds the launch clock's insertion, and the spread is the bus's range of arrivals."
puts $report ""
puts $report [join $tables \n]
close $report
puts ""
puts [join $lines \n]
puts "Wrote $report_file"
if {$failures} {
    puts "RESULT FAIL ($failures failures)"
    exit 1
}
puts "RESULT PASS"
exit 0
