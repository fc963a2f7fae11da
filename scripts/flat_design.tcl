# Flat design at both corners

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow fast}
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set stdcell_corner(slow) slow_1p08V_125C
set stdcell_corner(fast) fast_1p32V_m40C
set memory_corner(slow) slow_1p08V_125C
set memory_corner(fast) fast_1p32V_m55C

source [file join [file dirname [info script]] check_helpers.tcl]

set design [setting CHECK_DESIGN]
set mode [setting SIGNOFF_MODE]
set netlists [setting CHECK_NETLISTS]
set sdc_files [setting CHECK_SDC]
set ::SIGNOFF_MODE $mode

# With CHECK_LANE_VIEWS the lanes are their timing views instead of netlists
set lane_views [expr {[info exists ::env(CHECK_LANE_VIEWS)] ? $::env(CHECK_LANE_VIEWS) : ""}]

# Read the Liberty of each corner
progress "Reading Liberty for corners $corners"
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [existing $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner($corner).lib]
    foreach memory $memories {
        read_liberty -corner $corner [existing $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib]
    }
    if {$lane_views ne ""} {
        read_liberty -corner $corner [existing ${lane_views}_$corner.lib]
    }
}

# Read and link the netlists
foreach netlist $netlists {
    progress "Reading $netlist"
    read_verilog [existing $netlist]
}
if {[catch {link_design $design} message]} {
    cannot_run "link of $design failed: $message"
}

# Find the lane instances, which must be linked to their own netlist
set lane_instances {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "frx_lane"} {
        if {$lane_views ne ""} {
            lappend lane_instances [get_full_name $instance]
            continue
        }
        if {[get_property $instance is_hierarchical] != 1} {
            cannot_run "[get_full_name $instance] is a black box, so the lane netlist was not linked"
        }
        lappend lane_instances [get_full_name $instance]
    }
}
set lane_instances [lsort $lane_instances]
progress "Linked $design with [llength $lane_instances] lane instances: $lane_instances"
if {$design eq "frx_top" && [llength $lane_instances] != 4} {
    cannot_run "frx_top should hold four lane instances"
}

# Read the parasitics of each level
# The top's file covers its own nets and the lane's file each instance's.
# A run without the top's parasitics (none) still reports, and fails.
set top_parasitics [setting CHECK_SPEF]
set setup_failures 0
if {$top_parasitics eq "none"} {
    puts "FAIL parasitics: none for $design, whose own wires are timed as ideal"
    incr setup_failures
}
foreach corner $corners {
    if {$top_parasitics ne "none"} {
        set file [existing $top_parasitics.$corner.spef]
        progress "Reading $file for $design at $corner"
        if {![read_spef -corner $corner $file]} {
            cannot_run "$file could not be read"
        }
    }
    if {[llength $lane_instances] && $lane_views eq ""} {
        set lane_file [existing [setting CHECK_LANE_SPEF].$corner.spef]
        foreach instance $lane_instances {
            progress "Reading $lane_file for $instance at $corner"
            if {![read_spef -corner $corner -path $instance $lane_file]} {
                cannot_run "$lane_file could not be read for $instance"
            }
        }
    }

    # Count the drivers left without parasitics
    # Unused macro outputs have none, but a net whose parasitics stop short
    # means that a file does not fit the netlist.
    if {$top_parasitics ne "none"} {
        set file [file join [setting CHECK_REPORT_DIR] annotation_$corner.rpt]
        file mkdir [file dirname $file]
        report_parasitic_annotation > $file
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            cannot_run "the annotation report at $corner could not be read ($file)"
        }
        progress "Parasitics at $corner: $missing drivers without, $partial in part"
        if {$partial} {
            puts "FAIL parasitics: $partial drivers at $corner have parasitics in part"
            incr setup_failures
        }
    }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
foreach file $sdc_files {
    progress "Reading $file in mode $mode"
    if {[catch {read_sdc [existing $file]} message]} {
        cannot_run "$file could not be read: $message"
    }
}
set_propagated_clock [all_clocks]
progress "Constraints read"

# Add the lane's bound from rxclk to core_clk in each lane instance
# The top's constraints bound only the crossings that leave the top's own
# registers, so without this the lane's pointer and flag crossings would be
# timed as synchronous paths between unrelated clocks. The opposite direction
# keeps the top's bound, which also covers the test controls from the pins.
proc bound_lane_crossings {} {
    global lane_instances
    set crossing_bound 4.0
    foreach instance $lane_instances {
        if {![regexp {u_lane([0-9]+)$} $instance -> lane]} {
            cannot_run "$instance is not named after its lane"
        }
        set rx_clock [get_clocks -quiet rxclk$lane]
        set core_clock [get_clocks -quiet core_clk]
        if {[llength $rx_clock] != 1 || [llength $core_clock] != 1} {
            cannot_run "$instance: no clocks rxclk$lane and core_clk"
        }
        puts "Bounding $instance crossings from [get_name $rx_clock] to [get_name $core_clock] to $crossing_bound ns"
        set_max_delay -ignore_clock_latency -from $rx_clock -to $core_clock $crossing_bound
        set_false_path -hold -from $rx_clock -to $core_clock
    }
}
