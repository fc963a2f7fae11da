# Top routing

set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common.tcl]

open_stage 6_cts
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# Give the lane master its pins' antenna areas from the lane's final abstract
# The database took the lane from the placed abstract, which has none, so
# without them antenna repair and checks miss the gates behind lane inputs.
# The areas go in for every layer, as the sign-off's antenna check reads
# them. Entered on the abstract's layer alone (Metal5 for most inputs), they
# hid a lower-metal wire to a lane input that the sign-off counts (run 45).
foreach partition $partition_masters {
    set master [[ord::get_db] findMaster $partition]
    set lef [open $::env(PARTITION_DIR)/$partition/$partition.lef]
    set pin ""
    set areas 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin [$master findMTerm $name]
            set model ""
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $pin ne "" && $pin ne "NULL" && $name eq [$pin getName]} {
            set pin ""
        } elseif {$pin ne "" && $pin ne "NULL" && [regexp {ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
            if {$model eq ""} {
                set model [$pin getDefaultAntennaModel]
                if {$model eq "NULL"} {
                    set model [$pin createDefaultAntennaModel]
                }
            }
            $model addGateAreaEntry $area
            incr areas
        } elseif {$pin ne "" && $pin ne "NULL" && [regexp {ANTENNADIFFAREA\s+(\S+)} $line -> area]} {
            $pin addDiffAreaEntry $area
            incr areas
        }
    }
    close $lef
    puts "Antenna areas of $partition: $areas entries"
}

# Guard the nets across the lane edges with diodes
# The lane's abstract in this database carries no antenna areas, so the
# antenna check cannot see the gates behind its inputs or the drivers behind
# its outputs. A diode goes beside each lane input that a top cell drives and
# beside each top gate that a lane drives. Inputs fed straight from a port get
# none, because the top's wire there is only the pin stub.
set antenna_diode sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master lane_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [dbu [expr {round($x / 0.48) * 0.48}]] [dbu [expr {round(($y - 7.56) / 3.78) * 3.78 + 7.56}]]
    $diode setPlacementStatus PLACED
    incr diodes
}

proc has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $::diode_master} {
            return 1
        }
    }
    return 0
}

proc guard_lane_edges {skip_guarded} {
    global block macro_halo diode_master
    foreach lane [instances_of frx_lane] {
        set lane_box [$lane getBBox]
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($skip_guarded && [has_diode $net])} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set x [microns $x]
            set y [microns $y]
            if {[$iterm isInputSignal]} {
                set driven 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                        set driven 1
                    }
                }
                if {!$driven} {
                    continue
                }

                # Step off the lane's edge, past its halo
                if {$y >= [microns [$lane_box yMax]] - 1.0} {
                    set y [expr {$y + $macro_halo + 1.0}]
                } elseif {$x <= [microns [$lane_box xMin]] + 1.0} {
                    set x [expr {$x - $macro_halo - 1.0}]
                } elseif {$x >= [microns [$lane_box xMax]] - 1.0} {
                    set x [expr {$x + $macro_halo + 1.0}]
                }
                add_diode $net $x $y
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lassign [$load getAvgXY] found x y
                        add_diode $net [microns $x] [microns $y]
                    }
                }
            }
        }
    }
}

guard_lane_edges 0
puts "Antenna diodes at the lane edges: $diodes"
global_connect
detailed_placement
check_placement

# Global route
# Metal2 is kept clear for pin access, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
global_route -congestion_report_file $build_dir/7_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing

# Repair timing on the global routes
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

# Buffer each port that still meets logic directly, or an input whose first cell is far off
# Sign-off wants a buffer at every port that switches, also where the port
# meets only a lane pin. Inverters and the hold delay cells that repair put
# there count as buffers. An input wire that runs far to its first cell
# makes the top's Liberty optimistic, because the view lumps that wire at
# the pin: run 21 read scan_in[2], 1.5 mm from its first buffer, up to 21.6
# ps optimistic. Such an input gets a buffer beside its pin.
set port_buffer sg13g2_buf_4
set port_buffer_reach 80.0
set core [$block getCoreArea]
set buffered {}
set placed_near {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk rxclk0 rxclk1 rxclk2 rxclk3}} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set facing [expr {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$facing} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![regexp {^sg13g2_(buf|dlygate|inv|antenna)} [$master getName]]} {
            lappend buffered [$bterm getName]
            break
        }
        lassign [$inst getLocation] x y
        if {$input && ![$master isBlock] && [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $port_buffer_reach} {
            lappend placed_near [list [$bterm getName] \
                [microns [expr {min(max($pin_x, [$core xMin] + [dbu 5.0]), [$core xMax] - [dbu 5.0])}]] \
                [microns [expr {min(max($pin_y, [$core yMin] + [dbu 5.0]), [$core yMax] - [dbu 5.0])}]]]
            break
        }
    }
}
foreach name $buffered {
    insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $name] getNet] getName] \
        -buffer_name port_buffer -net_name port_net
}
foreach entry $placed_near {
    lassign $entry name x y
    insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $name] getNet] getName] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net
}
puts "Port buffers inserted: [llength $buffered], and [llength $placed_near] beside inputs whose first cell was far off"
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Repair hold again on the input paths that the port buffers changed
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_trees
report_stage_timing

# Guard the lane-edge nets that repair split off since the first pass
# A buffer that repair puts on a net into a lane leaves the diode on its
# driver's side, so the new wire to the lane pin has none.
set before $diodes
guard_lane_edges 1
puts "Antenna diodes at the lane edges after repair: [expr {$diodes - $before}] more"
global_connect
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Protect long nets from antenna charge
repair_antennas $antenna_diode -ratio_margin 10
check_placement
global_connect
check_antennas -report_file $build_dir/7_route_antenna_global.rpt

# Detailed route on up to eight threads
set_thread_count 8
detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/7_route_drc.rpt \
    -verbose 1
set_thread_count 4

# Repair the antenna faults that detailed routing left, at most three rounds
set antenna_count [check_antennas -report_file $build_dir/7_route_antenna.rpt]
puts "Antenna violations after detailed route: $antenna_count"
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 10
    check_placement
    global_connect
    set_thread_count 8
    detailed_route \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer \
        -output_drc $build_dir/7_route_drc.rpt \
        -verbose 1
    set_thread_count 4
    set antenna_count [check_antennas -report_file $build_dir/7_route_antenna.rpt]
    puts "Antenna violations after repair round $round: $antenna_count"
}

# Count what the router leaves
set report [open $build_dir/7_route_drc.rpt]
set drc_text [read $report]
close $report
set drc_count [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    error "7_route_drc.rpt is not empty but lists no violation"
}
puts "Router violations after detailed route: $drc_count"
puts "Antenna violations left: $antenna_count"

save_stage 7_route
