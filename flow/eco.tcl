# Setup and hold ECO on the routed database

set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_stage 8_final
set block [ord::get_db_block]

# Time the routed wires
extract_for_timing $build_dir/9_eco_before_rc
report_stage_timing

# Note each cell's master and place, to find what the repairs change
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# Repair setup against the extracted wires
# The global route estimate reads the longest paths up to 0.1 ns shorter
# than the extraction, so the routed database gets one repair pass with
# margin. Only the nets of new, resized or moved cells are routed again.
set setup_margin 0.05

# Size up weak drivers on the paths near the margin
# Repair weighs area against slack and left buf_1 and inv_1 cells driving
# 80 to 130 fF on the top's egress and tracker paths, 0.5 to 0.9 ns each.
# Sign-off's extraction has read such paths up to 0.2 ns slower than the
# flow, and the project's flat timing, on the kit's stricter Liberty, up to
# 0.4 ns slower, so on a path within 0.5 ns of the margin a buffer or
# inverter of drive 1 or 2 takes drive 4, and any other cell of drive 1
# takes drive 2 where the kit has it.
proc size_up_weak_drivers {setup_margin reach} {
    set block [ord::get_db_block]
    set upsized 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$setup_margin + $reach}] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(sg13g2_(buf|inv))_[12]$} $master -> base]} {
                set stronger ${base}_4
            } elseif {[regexp {^(sg13g2_\w+)_1$} $master -> base]} {
                set stronger ${base}_2
            } else {
                continue
            }
            if {[[ord::get_db] findMaster $stronger] ne "NULL"} {
                replace_cell [$inst getName] $stronger
                incr upsized
            }
        }
    }
    puts "Weak drivers sized up on the missing paths: $upsized"
    return $upsized
}

# Buffer the output of a weak cell that has no stronger kind
proc buffer_weak_cells {setup_margin reach pass} {
    set block [ord::get_db_block]
    # An o21ai_1 on a tracker path took 1.4 ns to drive 119 fF of wire to
    # its flop, and the kit has that cell in drive 1 alone. On the same
    # paths, a drive 1 cell that has no stronger kind and takes more than
    # 0.5 ns gets a buf_4 beside it.
    set buffered 0
    set weak_cells {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$setup_margin + $reach}] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > 0.5} {
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && ![$inst isDoNotTouch] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}
                    && [lsearch -exact $weak_cells [$inst getName]] < 0
                    && [regexp {^(sg13g2_\w+)_1$} [[$inst getMaster] getName] -> base]
                    && [[ord::get_db] findMaster ${base}_2] eq "NULL" && [[ord::get_db] findMaster ${base}_4] eq "NULL"} {
                    lappend weak_cells [$inst getName]
                    set net [get_full_name [get_nets -of_objects $pin]]
                    lassign [$inst getLocation] x y
                    set units [$block getDbUnitsPerMicron]
                    puts "Buffering $net behind [$inst getName] ([[$inst getMaster] getName], [format %.3f [expr {$arrival - $previous}]] ns)"
                    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
                        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                        -buffer_name eco_weak${pass}_$buffered -net_name eco_weak${pass}_net_$buffered
                    incr buffered
                }
            }
            set previous $arrival
        }
    }
    puts "Weak cells buffered on the paths near the margin: $buffered"
    return $buffered
}

# Leave the partitions' scan enables out of the repair's aim
# The lane's view reads its scan enable's setup about 0.6 ns above flat
# timing, so the top missed it at every stage by the view alone, and the
# repair, which goes by its worst end, stopped there with 57 core_clk ends
# still missing on a trial of release 3.4's top. Sign-off and the project's
# flat timing time these paths against the full bound.
proc aim_past_partition_scan_enables {} {
    set partition_scan_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
            lappend partition_scan_pins [get_pins [$inst getName]/scan_en]
        }
    }
    if {[llength $partition_scan_pins]} {
        set_false_path -setup -to $partition_scan_pins
    }
}

# One pass of repairs, placed and routed on the routed database
proc repair_pass {pass setup_margin size_reach buffer_reach} {
    global eco_upsize build_dir min_signal_layer max_signal_layer
    set block [ord::get_db_block]
    remove_fillers
    set before [cell_states]

    if {[info exists eco_upsize] && $eco_upsize} {
        size_up_weak_drivers $setup_margin $size_reach
        buffer_weak_cells $setup_margin $buffer_reach $pass
    }
    aim_past_partition_scan_enables

    # The repair keeps every size, since it gave back 1,473 of the cells
    # sized up above, by its own timing, on a trial of release 3.4's top.
    # The weak drivers that its own rebuilding leaves near the margin are
    # sized up after it.
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_size_down
    if {[info exists eco_upsize] && $eco_upsize} {
        size_up_weak_drivers $setup_margin $size_reach
    }

    # Collect the hold ends below the margin at the fast corner
    # Sign-off's extraction has read hold on the top's port-to-lane paths up
    # to 0.015 ns shorter than the flow's, so ends below the margin get a
    # delay cell.
    set hold_margin 0.03
    set delay_cell sg13g2_dlygate4sd3_1
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {$pin ni $ends} {
            lappend ends $pin
        }
    }
    puts "Hold ends below $hold_margin ns at the fast corner: [llength $ends]"

    # Put a delay cell in front of each such end
    set index 0
    foreach pin $ends {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        puts "Delaying $pin on $net"
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
            -buffer_name eco${pass}_hold_$index -net_name eco${pass}_hold_net_$index
        incr index
    }

    # Place the new cells and route only what changed
    detailed_placement
    check_placement
    set after [cell_states]
    set changed 0
    set touched [dict create]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    puts "Pass $pass: cells new, resized or moved: $changed, nets to route again: [dict size $touched]"
    global_route -start_incremental
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set_thread_count 8
    detailed_route \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer \
        -output_drc $build_dir/9_eco_drc.rpt \
        -verbose 1
    set_thread_count 4

    # Refill
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    puts "Pass $pass: delay cells added: $index"
}

# The first pass goes by the wires as routed before the ECO and sizes up
# within 0.5 ns of the margin, and buffers within 0.3 ns (see above). It
# routes its 8,000 or so changed nets afresh, and on release 3.4's top one
# tracker end then missed by 0.028 ns on the new wires. A second pass on
# those wires with the same reach changed 607 cells, and their new routes
# left 7 ends missing by up to 0.111 ns, so the second pass sizes and
# buffers only on the paths within the margin itself, which keeps the
# wires that it routes again few.
repair_pass 1 $setup_margin 0.5 0.3
extract_for_timing $build_dir/9_eco_pass1_rc
aim_past_partition_scan_enables
lassign [corner_slack slow max] worst total failing
puts [format "After pass 1: worst setup slack %.3f ns, %d ends failing" $worst $failing]
if {$failing > 0} {
    repair_pass 2 $setup_margin 0.0 0.0
}

# Write the database
set antenna_count [check_antennas -report_file $build_dir/9_eco_antenna.rpt]
puts "Antenna violations after the ECO: $antenna_count"
write_verilog $build_dir/9_eco.v
save_stage 9_eco

# Report timing on the new wires
extract_for_timing $build_dir/9_eco_rc
report_stage_timing
