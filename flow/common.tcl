# Shared kit views and stage handling

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage_start [clock milliseconds]

source $flow_dir/$design/settings.tcl

# Read technology and cell views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memory_masters {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# Liberty of one corner, by its supply voltage
proc corner_liberty {directory cell corner} {
    set supply [dict get {slow 1p08V typ 1p20V fast 1p32V} $corner]
    set files [glob -nocomplain $directory/${cell}_${corner}_${supply}_*.lib]
    if {[llength $files] != 1} {
        error "expected one $corner Liberty file of $cell in $directory, found [llength $files]"
    }
    return [lindex $files 0]
}

if {![info exists ::timing_corners]} {

    # Read slow corner timing
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach memory $memory_masters {
        read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
    }

    # Read hardened partitions
    foreach partition $partition_masters {
        read_lef $::env(PARTITION_DIR)/$partition/$partition.lef
        read_liberty $::env(PARTITION_DIR)/$partition/${partition}_slow.lib
    }

} else {

    # Read each corner that the stage names, before anything else is timed
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        read_liberty -corner $corner [corner_liberty $kit/sg13g2_stdcell/lib sg13g2_stdcell $corner]
        foreach memory $memory_masters {
            read_liberty -corner $corner [corner_liberty $kit/sg13g2_sram/lib $memory $corner]
        }
    }
    foreach partition $partition_masters {
        read_lef $::env(PARTITION_DIR)/$partition/$partition.lef
        foreach corner $::timing_corners {
            read_liberty -corner $corner $::env(PARTITION_DIR)/$partition/${partition}_$corner.lib
        }
    }
}

proc open_stage {name} {
    global build_dir
    puts "Opening $name"
    read_db $build_dir/$name.odb
    read_timing
}

proc read_timing {} {
    global platform
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    if {[llength [info procs design_constraints]]} {
        design_constraints
    }
}

proc save_stage {name} {
    global build_dir stage_start
    puts "Writing $name"
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    puts [format "Stage %s took %.1f s" $name $seconds]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    set names [list [$a getName] [$b getName]]
    if {[$a getName] eq [$b getName]} {
        return 0
    }
    return [expr {[lindex [lsort -dictionary $names] 0] eq [$a getName] ? -1 : 1}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan flop with the same outputs and drive, or nothing for cells that are no plain flop
proc scan_twin {master_name} {
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name]} {
        return [string map {sg13g2_df sg13g2_sdf} $master_name]
    }
    return ""
}

# Place every signal pin of a level where a release's pin table has it
proc place_pins_from_table {pin_table level} {
    set table [open $pin_table]
    set placed 0
    while {[gets $table line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields 0] ne $level || [lindex $fields 1] ne "pin" || [lindex $fields 4] ne "SIGNAL"} {
            continue
        }
        lassign [lrange $fields 2 end] name - - - layer shape points
        if {$shape ne "RECT"} {
            error "pin $name has a $shape shape in $pin_table"
        }
        lassign $points x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
    close $table
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
            incr ports
        }
    }
    if {$placed != $ports} {
        error "$pin_table places $placed signal pins of $level, which has $ports"
    }
    puts "Signal pins placed from the pin table: $placed"
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Setup and hold at each corner of the session
proc report_stage_timing {} {
    foreach corner [corner_names] {
        foreach {kind check} {max setup min hold} {
            lassign [corner_slack $corner $kind] worst total failing
            puts [format "Timing %s %s: worst slack %.3f ns, total negative %.3f ns, %d ends failing" \
                $corner $check $worst $total $failing]
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Worst slack, total negative slack and failing ends of one corner
proc corner_slack {corner kind} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        set worst 0.0
    }
    return [list $worst $total $failing]
}

proc corner_names {} {
    if {[info exists ::timing_corners]} {
        return $::timing_corners
    }
    return {slow}
}

# Clock insertion and skew at the flops, and each SRAM clock pin against its flops
# Arrivals are the late ones of the slowest corner and the early ones of the fastest.
proc report_clock_trees {} {
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set pins [all_registers -clock $name -clock_pins]
        if {[llength $pins] == 0} {
            continue
        }
        set late {}
        set early {}
        set own {}
        foreach pin $pins {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0
                || [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            lappend own $pin
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        set late [lsort -real $late]
        set early [lsort -real $early]
        puts [format "Clock %s: %d flops, late insertion %.3f to %.3f ns (skew %.3f), early %.3f to %.3f ns" \
            $name [llength $own] [lindex $late 0] [lindex $late end] \
            [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0] [lindex $early end]]
        foreach corner [corner_names] {
            report_clock_latency -clock $name -corner $corner -digits 3
            report_clock_skew -clock $name -corner $corner -digits 3
        }
    }
    foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        report_memory_clock [get_name $memory] A_CLK [get_pins -of_objects $memory -filter "name =~ A_DIN*"] fanin
        report_memory_clock [get_name $memory] B_CLK [get_pins -of_objects $memory -filter "name =~ B_DOUT*"] fanout
    }
}

proc report_memory_clock {memory clock_pin data_pins direction} {
    if {$direction eq "fanout"} {
        set ends [get_fanout -from $data_pins -endpoints_only]
    } else {
        set ends [get_fanin -to $data_pins -startpoints_only]
    }
    set flops {}
    foreach pin $ends {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $cell ref_name] ne [get_property [get_cells $memory] ref_name]} {
            lappend flops [get_name $cell]
        }
    }
    set flops [lsort -unique $flops]
    if {[llength $flops] == 0} {
        puts "SRAM $memory/$clock_pin: no flops on its $direction"
        return
    }
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [get_property [get_pins $flop/CLK] arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $flops]}]
    set arrival [get_property [get_pins $memory/$clock_pin] arrival_max_rise]
    puts [format "SRAM %s/%s: late arrival %.3f ns, %d flops on its data %s at %.3f ns mean, offset %+.3f ns" \
        $memory $clock_pin $arrival [llength $flops] $direction $mean [expr {$arrival - $mean}]]
}

# Extracted parasitics for every corner of the session
# The layout tool's own extraction, with the via resistances that the
# platform's RC script leaves in the database, read the tracker's longest
# paths 0.16 ns shorter than sign-off's parasitics. The project's corner
# extraction, which matches sign-off, runs on the stage's DEF instead.
proc extract_for_timing {prefix} {
    global build_dir
    set def $prefix.def
    write_def $def
    set lefs {}
    if {[info exists ::env(PARTITION_DIR)]} {
        foreach partition $::partition_masters {
            lappend lefs $::env(PARTITION_DIR)/$partition/$partition.lef
        }
    }
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_LEFS) [join $lefs]
    set ::env(EXTRACT_PREFIX) $prefix
    set ::env(EXTRACT_CORNERS) [corner_names]
    puts "Extracting $def for [corner_names]"
    exec {*}$::env(EXTRACTOR) [file dirname $::flow_dir]/scripts/extract_corners.tcl >@ stdout 2>@ stderr
    foreach corner [corner_names] {
        if {[info exists ::timing_corners]} {
            read_spef -corner $corner $prefix.$corner.spef
        } else {
            read_spef $prefix.$corner.spef
        }
    }

    # Read the constraints again, so the port budgets follow the extracted clock arrivals
    read_timing
}

# Find the free row site nearest a point for a cell of the given width
proc free_site_near {x y width} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_x [expr {[$box xMin] + max(0, min([$box xMax] - [$box xMin] - $width,
            round(double($x - [$box xMin]) / $site_width) * $site_width))}]
        lappend candidates [list [expr {abs($site_x - $x) + abs([$box yMin] - $y)}] $site_x [$box yMin] [$row getOrient]]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance site_x site_y orient
        set taken 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box yMin] == $site_y && [$other_box xMin] < $site_x + $width && [$other_box xMax] > $site_x
                && [$other getPlacementStatus] in {FIRM FIXED LOCKED}} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            return [list $site_x $site_y $orient]
        }
    }
    return ""
}
