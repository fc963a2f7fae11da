# Port timing of a level, from its routed design or from its Liberty

set source_kind $::env(HANDOFF_PORT_SOURCE)
if {$source_kind eq "routed"} {
    source [file join [file dirname [info script]] session.tcl]
} else {
    set timing_corners $::env(HANDOFF_CORNERS)
    source [file join [file dirname [info script]] .. common.tcl]
    source [file join $flow_dir .. scripts check_helpers.tcl]
}
set corner [lindex [corner_names] 0]
if {[llength [corner_names]] != 1} {
    cannot_run "port timing runs at one corner, not [corner_names]"
}

# Find the clocks that launch and capture the port's own paths
proc port_clocks {direction port} {
    set found {}
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths -corner $::corner $side $port -group_path_count 100 -endpoint_path_count 1] {
        set start [get_property $path startpoint_clock]
        set end [get_property $path endpoint_clock]
        if {$start ne "" && $end ne "" && [get_name $start] eq [get_name $end]} {
            lappend found [get_name $start]
        }
    }
    return [lsort -unique $found]
}

# Find the worst path of a port that one clock launches and captures
proc worst_path {clock args} {
    set worst ""
    foreach path [find_timing_paths -corner $::corner {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set start [get_property $path startpoint_clock]
        set end [get_property $path endpoint_clock]
        if {$start eq "" || $end eq "" || [get_name $start] ne $clock || [get_name $end] ne $clock} {
            continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Measure each port against its clock's arrival at the clock port
# An input's setup is how long before the capturing edge at the clock port the
# data must be at its port, and its hold how long after that edge it must stay.
# An output's figure is its arrival after the launching edge at the clock port.
proc port_figures {} {
    set clock_port {}
    foreach clock [all_clocks] {
        dict set clock_port [get_name $clock] [lindex [get_property $clock sources] 0]
    }
    set clock_pins [lmap pin [dict values $clock_port] { get_full_name $pin }]
    set rows {}
    foreach direction {input output} {
        set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_pins} {
                continue
            }
            foreach clock [port_clocks $direction $port] {
                set source [dict get $clock_port $clock]
                set early [get_property $source arrival_min_rise]
                set late [get_property $source arrival_max_rise]
                set period [get_property [get_clocks $clock] period]
                foreach edge {rise fall} {
                    if {$direction eq "input"} {
                        set checks [list setup max [list -${edge}_from $port -to [get_clocks $clock]] \
                                        hold min [list -${edge}_from $port -to [get_clocks $clock]]]
                    } else {
                        set checks [list clock_to_output_max max [list -from [get_clocks $clock] -${edge}_to $port] \
                                        clock_to_output_min min [list -from [get_clocks $clock] -${edge}_to $port]]
                    }
                    foreach {kind delay search} $checks {
                        set path [worst_path $clock -path_delay $delay {*}$search]
                        if {$path eq ""} {
                            continue
                        }
                        set at_port [get_property [lindex [get_property $path points] 0] arrival]
                        set slack [get_property $path slack]
                        switch $kind {
                            setup { set figure [expr {$period + $early - $at_port - $slack}] }
                            hold { set figure [expr {$at_port - $slack - $late}] }
                            clock_to_output_max { set figure [expr {[get_property $path arrival] - $late}] }
                            clock_to_output_min { set figure [expr {[get_property $path arrival] - $early}] }
                        }
                        lappend rows [list $direction $name $clock $edge $kind $figure \
                                          [get_property $port slew_${delay}_$edge] [get_property $source slew_${delay}_rise]]
                    }
                }
            }
        }
    }
    return $rows
}

proc write_figures {file rows {margins {}}} {
    set handle [open $file w]
    puts $handle "direction,port,clock,edge,check,figure_ns,uncertainty_ns,port_slew_ns,clock_slew_ns"
    foreach row $rows margin $margins {
        lassign $row direction name clock edge kind figure port_slew clock_slew
        if {$margin eq ""} {
            set margin 0.0
        }
        puts $handle [join [list $direction $name $clock $edge $kind [format %.6f $figure] [format %.6f $margin] \
                                [format %.6f $port_slew] [format %.6f $clock_slew]] ,]
    }
    close $handle
    progress "Wrote [llength $rows] port figures to $file"
}

set figures_file [setting HANDOFF_PORT_FIGURES]

if {$source_kind eq "routed"} {

    # Time the routed level as sign-off does
    read_corner_parasitics
    set ::clock_tree_built 1
    read_sdc [existing [setting SDC]]

    # Time the ports with the constraints' uncertainty, then without it
    # The Liberty leaves the clocks' uncertainty to the chip's constraints, so
    # the figures are compared without it, and the difference is kept.
    progress "Timing the ports at $corner with the constraints' uncertainty"
    set with_margin [port_figures]
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold 0.0 [all_clocks]
    progress "Timing the ports at $corner without uncertainty"
    set without_margin [port_figures]
    if {[llength $with_margin] != [llength $without_margin]} {
        cannot_run "the ports gave [llength $with_margin] figures with uncertainty and [llength $without_margin] without"
    }
    set margins [lmap with $with_margin without $without_margin { expr {[lindex $with 5] - [lindex $without 5]} }]
    write_figures $figures_file $without_margin $margins

    puts "RESULT PASS"
    exit 0
}

# Put the Liberty cell alone in a wrapper with the level's own port names
# The wrapper links against the level's abstract, which must match its Liberty.
read_lef [existing [setting HANDOFF_LEF]]
set model [existing [setting HANDOFF_LIBERTY]]
read_liberty -corner $corner $model
set netlist [existing [setting HANDOFF_NETLIST]]
set handle [open $netlist]
set text [read $handle]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $text]
set names {}
set lines {}
foreach {all direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
}
set wrapper [file rootname $figures_file].v
set handle [open $wrapper w]
puts $handle "module ${design}_model ([join $names {, }]);"
puts $handle [join $lines \n]
puts $handle "  $design u_model ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle
progress "Wrote $wrapper with [llength $names] ports"
read_verilog $wrapper
link_design ${design}_model

# Take the clocks, drivers, loads, derates and case analysis of the standalone constraints
# Port delays are left out, because their reference pins lie inside the level.
# The derates stand for the chip's own, which its timing puts on the Liberty's
# delay arcs as on any cell.
set sdc [existing [setting HANDOFF_SDC]]
set handle [open $sdc]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle
foreach line [split $text \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_driving_cell|set_load|set_case_analysis|set_timing_derate) } $line]} {
        eval $line
    }
}

# Give each port the routed run's clock at the clock port's edge
set handle [open [existing [setting HANDOFF_ROUTED_FIGURES]]]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] direction name clock
    set pair "$direction $name $clock"
    if {[info exists seen($pair)]} {
        continue
    }
    set seen($pair) 1
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock [get_clocks $clock] -add_delay [get_ports $name]
    } else {
        set_output_delay 0.0 -clock [get_clocks $clock] -add_delay [get_ports $name]
    }
}
close $handle

progress "Timing the ports of the Liberty at $corner with the derates"
write_figures $figures_file [port_figures]

# Time them again without derates, to show what a chip run without them reads
set_timing_derate -early 1.0
set_timing_derate -late 1.0
progress "Timing the ports of the Liberty at $corner without derates"
write_figures [setting HANDOFF_PLAIN_FIGURES] [port_figures]
puts "RESULT PASS"
