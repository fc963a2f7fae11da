# Top clock trees

set timing_corners {slow fast}
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/frx_top/clocks.tcl

open_stage 5_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Find the lane row, the SRAM rows and the free corner
proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set lanes [lsort -command by_x [instances_of frx_lane]]
set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]
set row1 {}
foreach memory [instances_of RM_IHPSG13_2P_256x32*] {
    if {[regexp $bank0_pattern [$memory getName]]} {
        lappend row1 $memory
    }
}
set row1 [lsort -command by_x $row1]
set row1_bottom [microns [[[lindex $row1 0] getBBox] yMin]]
set row_east [microns [[[lindex $row1 end] getBBox] xMax]]
set band_middle [expr {($lane_top + $row1_bottom) / 2}]
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set corner_west [expr {$row_east + $macro_halo}]
set corner_south [expr {$row1_bottom - $macro_halo}]
set clock_pin [[$block findBTerm core_clk] getBBox]
set clock_pin_x [microns [$clock_pin xCenter]]
set clock_pin_y [microns [$clock_pin yCenter]]
puts [format "Band middle %.1f um, free corner from (%.1f, %.1f) um, core_clk at (%.1f, %.1f) um" \
    $band_middle $corner_west $corner_south $clock_pin_x $clock_pin_y]

# Add one clock buffer on its own output net
proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [dbu [on_site $x]] [dbu [on_row $y]]
    $inst setPlacementStatus PLACED
    return $output
}

proc on_site {x} {
    return [expr {round($x / 0.48) * 0.48}]
}

proc on_row {y} {
    return [expr {round(($y - 7.56) / 3.78) * 3.78 + 7.56}]
}

# Sort the core_clk sinks into the free corner, the lane pins and the columns
# The columns split the band, the channel and both SRAM rows evenly.
set column_count 8
set column_width [expr {($core_east - $core_west) / $column_count}]
set clock_net [$block findNet core_clk]
set corner_sinks {}
set lane_sinks {}
set corner_gates {}
for {set column 0} {$column < $column_count} {incr column} {
    set column_sinks($column) {}
    set column_gates($column) {}
}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set gate [is_clock_gate [$iterm getInst]]
    if {[[$iterm getInst] getMaster] eq [[lindex $lanes 0] getMaster]} {
        lappend lane_sinks $iterm
    } elseif {$x >= $corner_west && $y >= $corner_south} {
        if {$gate} {
            lappend corner_gates $iterm
        } else {
            lappend corner_sinks $iterm
        }
    } else {
        set column [expr {min($column_count - 1, int(($x - $core_west) / $column_width))}]
        if {$gate} {
            lappend column_gates($column) $iterm
        } else {
            lappend column_sinks($column) $iterm
        }
    }
}

# Mark the gated nets as clock nets, so the tree is built and followed through them
set gated_nets {}
foreach gate [instances_of sg13g2_slgcp*] {
    set net [[$gate findITerm GCLK] getNet]
    $net setSigType CLOCK
    lappend gated_nets [$net getName]
}
puts "Clock gates: [llength $gated_nets]"

# Centre of a group of sinks
proc sink_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Build the core_clk trunk from the corner pin
# The trunk runs south from the pin and west along the middle of the band to
# an H-tree of three levels, so each column tap lies the same way from the root.
set trunk_buffer sg13g2_buf_16
set trunk_step 700.0
set trunk_nets {}
set net [clock_buffer clock_root $trunk_buffer $clock_net $clock_pin_x [expr {$clock_pin_y - 10.0}]]
lappend trunk_nets $net
set centre_x [expr {($core_west + $core_east) / 2}]
set path_length [expr {($clock_pin_y - $band_middle) + ($clock_pin_x - $centre_x)}]
set repeaters [expr {int(ceil($path_length / $trunk_step)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$index * $path_length / ($repeaters + 1)}]
    set drop [expr {$clock_pin_y - $band_middle}]
    if {$along <= $drop} {
        set x $clock_pin_x
        set y [expr {$clock_pin_y - $along}]
    } else {
        set x [expr {$clock_pin_x - ($along - $drop)}]
        set y $band_middle
    }
    set net [clock_buffer clock_trunk$index $trunk_buffer $net $x $y]
    lappend trunk_nets $net
}

# Split the trunk into halves, quarters and column pairs
set lane_feed [lindex $trunk_nets end-1]
set level_nets [list [clock_buffer clock_h0 $trunk_buffer $net $centre_x $band_middle]]
set level_x [list $centre_x]
set span [expr {($core_east - $core_west) / 2}]
lappend trunk_nets {*}$level_nets
foreach level {1 2} {
    set span [expr {$span / 2}]
    set next_nets {}
    set next_x {}
    foreach parent $level_nets x $level_x {
        foreach side {-1 1} {
            set branch_x [expr {$x + $side * $span}]
            set branch [clock_buffer clock_h${level}_[llength $next_nets] $trunk_buffer $parent $branch_x $band_middle]
            lappend next_nets $branch
            lappend next_x $branch_x
        }
    }
    set level_nets $next_nets
    set level_x $next_x
    lappend trunk_nets {*}$level_nets
}

# Tap each column pair, and hang the column's sinks on its tap
set tap_nets {}
for {set column 0} {$column < $column_count} {incr column} {
    set pair [expr {$column / 2}]
    lassign [sink_centre $column_sinks($column)] x y
    set tap [clock_buffer clock_tap$column $trunk_buffer [lindex $level_nets $pair] $x $y]
    move_sinks $column_sinks($column) $tap
    lappend tap_nets $tap
    puts [format "Column %d: %d sinks, tap at (%.1f, %.1f) um" $column [llength $column_sinks($column)] $x $y]
}

# Tap the free corner for the egress stage from the east half
lassign [sink_centre $corner_sinks] x y
set corner_parent [[$block findInst clock_h1_1] findITerm X]
set tap [clock_buffer clock_tap_egress $trunk_buffer [$corner_parent getNet] $x $y]
move_sinks $corner_sinks $tap
lappend tap_nets $tap
puts [format "Egress corner: %d sinks, tap at (%.1f, %.1f) um" [llength $corner_sinks] $x $y]

# Give the clock gates of each column a tap of their own beside the flops' tap
# A gate's flops lie a subtree behind its clock pin, so the gates hang on a
# shallower tree than the flops and are balanced to the flops behind them.
set gate_tap_buffer sg13g2_buf_8
for {set column 0} {$column < $column_count} {incr column} {
    if {[llength $column_gates($column)] == 0} {
        continue
    }
    lassign [sink_centre $column_gates($column)] x y
    set half_net [[[$block findInst clock_h1_[expr {$column / 4}]] findITerm X] getNet]
    set tap [clock_buffer clock_tap_gates$column $gate_tap_buffer $half_net $x $y]
    move_sinks $column_gates($column) $tap
    lappend tap_nets $tap
    puts [format "Column %d: %d clock gates, tap at (%.1f, %.1f) um" $column [llength $column_gates($column)] $x $y]
}
if {[llength $corner_gates] > 0} {
    lassign [sink_centre $corner_gates] x y
    set tap [clock_buffer clock_tap_gates_egress $gate_tap_buffer [$corner_parent getNet] $x $y]
    move_sinks $corner_gates $tap
    lappend tap_nets $tap
    puts [format "Egress corner: %d clock gates, tap at (%.1f, %.1f) um" [llength $corner_gates] $x $y]
}

# Branch the lane pins off the trunk one repeater ahead of the H-tree
# The lane's own tree delays its flops, so its pin must be reached that much
# ahead of the top's sinks.
set lanes_net [clock_buffer clock_lanes $trunk_buffer $lane_feed $centre_x [expr {$lane_top + 2 * $macro_halo}]]
lappend trunk_nets $lanes_net
set lane_buffer sg13g2_buf_8
set lane_tap_nets {}
foreach iterm $lane_sinks {
    lassign [$iterm getAvgXY] found x y
    set name clock_tap_[[$iterm getInst] getName]
    set tap [clock_buffer $name $lane_buffer $lanes_net [microns $x] [expr {$lane_top + $macro_halo + 2.0}]]
    move_sinks [list $iterm] $tap
    lappend lane_tap_nets $tap
}
puts "Trunk: [llength $trunk_nets] nets, [llength $tap_nets] column and corner taps, [llength $lane_tap_nets] lane taps"

# Legalize the trunk before the leaves are built under it
detailed_placement
foreach net [concat $trunk_nets $lane_tap_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}

# Build the leaves under each tap and the reg_clk tree from its pin
# IHP's fanout limit of 8 holds on clock nets too, so no cluster may be larger.
# The skew bound keeps the builder from spending skew on data paths; the taps
# are evened out against each other afterwards.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.2
clock_tree_synthesis \
    -clk_nets [concat [lmap net $tap_nets {$net getName}] $gated_nets reg_clk] \
    -buf_list $clock_buffers \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew \
    -apply_ndr none
report_cts

# Protect the spare flops, now that the tree is built
source $flow_dir/spares.tcl
protect_spare_flops

# Keep the trunk on Metal5 and TopMetal1
set_net_routing -layers Metal5-TopMetal1 [get_nets [lmap net $trunk_nets {$net getName}]]

# Time against the built tree
# Port budgets count from the mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# Delay the early gates of each gate tap toward its latest gate
# A gate with few flops has a shallower subtree than one with many, so its
# flops would see the clock early.
set delay_buffer sg13g2_buf_4
set half_delay 0.07
foreach tap [clock_taps] {
    if {![string match clock_tap_gates* [$tap getName]]} {
        continue
    }
    set gates [gates_below [[$tap findITerm X] getNet]]
    set gate_aim 0.0
    foreach gate $gates {
        set gate_aim [expr {max($gate_aim, [tap_arrival $gate])}]
    }
    for {set round 1} {$round <= 6} {incr round} {
        set added 0
        foreach gate $gates {
            if {$gate_aim - [tap_arrival $gate] > $half_delay} {
                set location [$gate getLocation]
                set delay [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
                    -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
                    -buffer_name clock_gate_delay -net_name clock_gate_delay_net]
                [[[$block findInst [get_name $delay]] findITerm X] getNet] setSigType CLOCK
                incr added
            }
        }
        puts [format "Gate balance %s round %d: aim %.3f ns, %d delay buffers added" [$tap getName] $round $gate_aim $added]
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
}

# Delay the early taps toward the latest one
# The aim stays fixed, and a tap gets a buffer only while it lies over half a
# buffer's delay early, so no tap passes the latest.
set taps [clock_taps]
report_taps
set latest 0.0
foreach tap $taps {
    set latest [expr {max($latest, [tap_arrival $tap])}]
}
for {set round 1} {$round <= 8} {incr round} {
    set added 0
    foreach tap $taps {
        if {$latest - [tap_arrival $tap] > $half_delay} {
            set location [$tap getLocation]
            set delay [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$tap getName]/A] \
                -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
                -buffer_name clock_delay -net_name clock_delay_net]
            [[[$block findInst [get_name $delay]] findITerm X] getNet] setSigType CLOCK
            incr added
        }
    }
    puts [format "Balance round %d: aim %.3f ns, %d delay buffers added" $round $latest $added]
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
report_taps
report_clock_trees
report_stage_timing

# Repair setup first, then hold with margin into the SRAMs
repair_design
repair_timing -setup -setup_margin 0.1
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

report_taps
report_clock_trees
report_stage_timing

save_stage 6_cts
