# Top scan stitching

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

open_stage 4_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Nearest of a list of {inst x y} to a point, as its index and distance
proc nearest_member {members x y} {
    set best ""
    set pick -1
    set index 0
    foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set pick $index
        }
        incr index
    }
    return [list $pick $best]
}

# Order flops by the clock net at their clock pin, each net's flops nearest first
# Flops of one clock gate then follow each other, so a scan link rarely
# joins two branches of the clock tree, whose skew the hold repair would
# otherwise pad with buffers on the link.
proc order_by_clock_net {flops} {
    set groups [dict create]
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set ordered {}
    set group ""
    set x 0
    set y 0
    while {[dict size $groups] > 0} {

        # Move to the net of the nearest flop once the current net has none left
        if {![dict exists $groups $group]} {
            set best ""
            dict for {name members} $groups {
                set distance [lindex [nearest_member $members $x $y] 1]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set group $name
                }
            }
        }

        # Take the net's nearest flop
        set members [dict get $groups $group]
        set pick [lindex [nearest_member $members $x $y] 0]
        lassign [lindex $members $pick] inst x y
        lappend ordered $inst
        set members [lreplace $members $pick $pick]
        if {[llength $members] == 0} {
            dict unset groups $group
        } else {
            dict set groups $group $members
        }
    }
    return $ordered
}

# Split each clock's flops in stitching order over its chains
foreach clock [lsort -unique [lmap entry $scan_chains {lindex $entry 1}]] {
    set indexes [lmap entry $scan_chains {expr {[lindex $entry 1] eq $clock ? [lindex $entry 0] : [continue]}}]
    switch $scan_order {
        clock_net {
            set flops [order_by_clock_net [scan_flops_of $clock]]
        }
        location {
            set flops [order_by_location [scan_flops_of $clock] [dbu $scan_band]]
        }
        default {
            error "scan_order is $scan_order, not clock_net or location"
        }
    }
    puts "Clock $clock: [llength $flops] flops in $scan_order order"
    set size [expr {int(ceil([llength $flops] / double([llength $indexes])))}]
    foreach index $indexes {
        set chain [keep_first_stage_off_end [lrange $flops 0 [expr {$size - 1}]]]
        set flops [lrange $flops $size end]
        stitch_chain $chain scan_in\[$index\] scan_out\[$index\]
    }
}

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
check_routability -report_file $build_dir/congestion.rpt

save_stage 5_stitch
