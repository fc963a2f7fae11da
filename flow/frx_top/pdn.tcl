# Top power grid

source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]

# Join cell, SRAM and lane supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Sort the SRAMs into Row 1, Row 2 and the pointer table
set row1 {}
set row2 {}
foreach inst [instances_of RM_IHPSG13_2P_256x32*] {
    if {[regexp $bank0_pattern [$inst getName]]} {
        lappend row1 $inst
    } elseif {[regexp $bank1_pattern [$inst getName]]} {
        lappend row2 $inst
    }
}
set tables [instances_of RM_IHPSG13_2P_256x16*]
set row1 [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row1]
if {[llength $row1] < 2 || [llength $row2] != [llength $row1] || [llength $tables] != 1} {
    error "expected two rows of equal length and one pointer table, found [llength $row1], [llength $row2], [llength $tables]"
}

# Round to a hundredth of a micron, which the manufacturing grid divides
proc on_grid {value} {
    return [expr {round($value * 100) / 100.0}]
}

# Centre a strap pair in each Row 1 gap and one at each end of the row
set row1_west [microns [[[lindex $row1 0] getBBox] xMin]]
set row1_east [microns [[[lindex $row1 end] getBBox] xMax]]
set macro_pitch [expr {($row1_west - [microns [[[lindex $row1 end] getBBox] xMin]]) / (1 - [llength $row1])}]
set row_gap [expr {$macro_pitch - [microns [[[lindex $row1 0] getBBox] getDX]]}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set gap_centers [list [expr {($core_x + $row1_west) / 2}]]
foreach west [lrange $row1 0 end-1] east [lrange $row1 1 end] {
    lappend gap_centers [expr {([microns [[$west getBBox] xMax]] + [microns [[$east getBBox] xMin]]) / 2}]
}
lappend gap_centers [expr {$row1_east + $row_gap / 2}]
if {[lindex $gap_centers 0] - $pair_width / 2 < $core_x} {
    error "no room for a strap pair west of Row 1"
}

# Fit the regular pitch to the macro pitch and put its pairs midway between the gap pairs
set strap_count [expr {max(1, round($macro_pitch / $strap_pitch))}]
set regular_pitch [on_grid [expr {$macro_pitch / $strap_count}]]
# The grid takes -offset to the centre line of a pair's first strap, not to its edge.
set regular_offset [on_grid [expr {fmod([lindex $gap_centers 1] + $regular_pitch / 2 - $pair_width / 2 + $strap_width / 2 - $core_x, $regular_pitch)}]]
puts [format "TopMetal1 pairs every %.3f um, gap pairs at %s um" $regular_pitch \
    [join [lmap center $gap_centers {format %.2f $center}] {, }]]

# Centre a strap pair in each channel between lanes, from the lane row's foot to above the lane tops
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of frx_lane]]
set lane_bottom [microns [[[lindex $lanes 0] getBBox] yMin]]
set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]
set channel_top [expr {$lane_top + $top_strap_pitch + $top_strap_width + 2 * $strap_spacing}]
set channel_centers {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    set channel [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
    if {$channel < $pair_width + 2 * $strap_spacing} {
        error [format "lane channel of %.2f um has no room for a strap pair" $channel]
    }
    lappend channel_centers [expr {([microns [[$west getBBox] xMax]] + [microns [[$east getBBox] xMin]]) / 2}]
}

# Keep TopMetal1 power off the Row 1 SRAMs while the grid is built.
# The merge write bus crosses Row 1 on TopMetal1, so these blockages go again afterwards.
set top_metal1 [$tech findLayer TopMetal1]
set strap_blockages {}
foreach inst $row1 {
    set box [$inst getBBox]
    lappend strap_blockages [odb::dbObstruction_create $block $top_metal1 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Also clear each lane channel and the band's foot above it, where the channel pairs are drawn after the grid
foreach center $channel_centers {
    set half [expr {$pair_width / 2 + $strap_spacing}]
    lappend strap_blockages [odb::dbObstruction_create $block $top_metal1 \
        [dbu [expr {$center - $half}]] [dbu $lane_bottom] [dbu [expr {$center + $half}]] [dbu [expr {$channel_top + $strap_spacing}]]]
}

# Build rails, TopMetal1 pairs and TopMetal2 straps, which become the supply pins
define_pdn_grid -name core -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $regular_pitch -offset $regular_offset
foreach center $gap_centers {
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
        -pitch $regular_pitch -offset [on_grid [expr {$center - $pair_width / 2 + $strap_width / 2 - $core_x}]] -number_of_straps 1
}
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the lanes' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name lanes -macro -cells {frx_lane}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 stripes
set row_reach [expr {$row_gap / 2 + $pair_width / 2}]
if {$row_reach > $memory_reach} {
    error [format "Metal5 stripes must reach %.2f um beside the SRAMs, rows are cut at %.2f um" $row_reach $memory_reach]
}
define_pdn_grid -name buffer_memory -macro -cells {RM_IHPSG13_2P_256x.*}
add_pdn_stripe -grid buffer_memory -layer Metal5 -width $memory_stripe_width -pitch $memory_stripe_pitch -offset $memory_stripe_offset
add_pdn_connect -grid buffer_memory -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_memory -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

foreach blockage $strap_blockages {
    odb::dbObstruction_destroy $blockage
}

proc supply_wire {name} {
    set net [[ord::get_db_block] findNet $name]
    set wires [$net getSWires]
    if {[llength $wires] == 0} {
        error "no supply wiring on $name"
    }
    return [lindex $wires 0]
}

# Via of the grid between two layers, made for a crossing of this size
proc grid_via {bottom top width height} {
    foreach via [[ord::get_db_block] getVias] {
        if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top &&
            [string match "*_[dbu $width]_[dbu $height]_*" [$via getName]]} {
            return $via
        }
    }
    error "the grid has no $bottom to $top via for $width x $height um"
}

# Supply shapes on one layer as {net xMin yMin xMax yMax}
proc supply_boxes {layer} {
    set found {}
    foreach name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend found [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $found
}

# Strap of a pair centred at x: power west, ground east
# The edges are rounded as the grid's offsets are, so vias land flush on the straps.
proc pair_strap {center net} {
    global pair_width strap_width strap_spacing core_x
    set west [expr {[on_grid [expr {$center - $pair_width / 2 + $strap_width / 2 - $core_x}]] + $core_x - $strap_width / 2}]
    if {$net eq "VSS"} {
        set west [expr {$west + $strap_width + $strap_spacing}]
    }
    return [list [dbu $west] [dbu [expr {$west + $strap_width}]]]
}

# Draw the lane channel pairs and join them to every TopMetal2 strap they cross
set top_via [grid_via TopMetal1 TopMetal2 $strap_width $top_strap_width]
set top_straps [supply_boxes TopMetal2]
set channel_vias 0
foreach center $channel_centers {
    foreach net {VDD VSS} {
        lassign [pair_strap $center $net] x0 x1
        odb::dbSBox_create [supply_wire $net] $top_metal1 $x0 [dbu $lane_bottom] $x1 [dbu $channel_top] STRIPE
        foreach strap $top_straps {
            lassign $strap strap_net sx0 sy0 sx1 sy1
            if {$strap_net eq $net && $sy0 >= [dbu $lane_bottom] && $sy1 <= [dbu $channel_top] && $sx0 <= $x0 && $sx1 >= $x1} {
                odb::dbSBox_create [supply_wire $net] $top_via [expr {($x0 + $x1) / 2}] [expr {($sy0 + $sy1) / 2}] STRIPE
                incr channel_vias
            }
        }
    }
}
puts "Lane channel pairs: [llength $channel_centers], $channel_vias vias to TopMetal2"

# Run each row's Metal5 stripes sideways over the gaps and join them to the gap pairs
set memory_via [grid_via Metal5 TopMetal1 $strap_width $memory_stripe_width]
set row_west [expr {[lindex $gap_centers 0] - $pair_width / 2}]
set row_east [expr {[lindex $gap_centers end] + $pair_width / 2}]
set memory_vias 0
foreach row [list $row1 $row2] {
    set first [[lindex $row 0] getBBox]
    set stripes {}
    foreach stripe [supply_boxes Metal5] {
        lassign $stripe net sx0 sy0 sx1 sy1
        if {$sy0 >= [$first yMin] && $sy1 <= [$first yMax] && $sx0 >= [$first xMin] && $sx1 <= [$first xMax]} {
            lappend stripes [list $net $sy0 $sy1]
        }
    }
    foreach stripe [lsort -unique $stripes] {
        lassign $stripe net sy0 sy1
        odb::dbSBox_create [supply_wire $net] [$tech findLayer Metal5] [dbu $row_west] $sy0 [dbu $row_east] $sy1 STRIPE
        foreach center $gap_centers {
            lassign [pair_strap $center $net] x0 x1
            odb::dbSBox_create [supply_wire $net] $memory_via [expr {($x0 + $x1) / 2}] [expr {($sy0 + $sy1) / 2}] STRIPE
            incr memory_vias
        }
    }
}
puts "Row stripes joined to the gap pairs by $memory_vias vias"

# Give the strip below the lanes a VSS strap of its own
# The first TopMetal2 strap, VDD, covers the strip, so the strip's VSS
# TopMetal1 straps reached no VSS strap, and its rails were fed along Metal1
# from the block's ends: 1.59% drop at the port buffers under lane 1. A
# narrow VSS strap at the strip's foot joins those straps and becomes a
# supply pin, keeping 5 um from the VDD strap above it.
set top_metal2 [$tech findLayer TopMetal2]
set strip_y0 [$core yMin]
set strip_y1 [expr {$strip_y0 + [dbu $strip_strap_width]}]
set first_vdd [lindex [lsort -integer [lmap box [supply_boxes TopMetal2] {
    expr {[lindex $box 0] eq "VDD" ? [lindex $box 2] : 1000000000}}]] 0]
if {$first_vdd - $strip_y1 < [dbu $wide_spacing]} {
    error [format "the strip's VSS strap would come %.2f um from the first VDD strap" [microns [expr {$first_vdd - $strip_y1}]]]
}
odb::dbSBox_create [supply_wire VSS] $top_metal2 [$core xMin] $strip_y0 [$core xMax] $strip_y1 STRIPE
set strip_pin [odb::dbBPin_create [lindex [[$block findNet VSS] getBTerms] 0]]
odb::dbBox_create $strip_pin $top_metal2 [$core xMin] $strip_y0 [$core xMax] $strip_y1
$strip_pin setPlacementStatus FIRM
set strip_via [$tech findVia TopVia2EWNS]
set strip_vias 0
foreach strap [supply_boxes TopMetal1] {
    lassign $strap net sx0 sy0 sx1 sy1
    if {$net eq "VSS" && $sy0 <= $strip_y0 && $sy1 >= $strip_y1} {
        odb::dbSBox_create [supply_wire VSS] $strip_via [expr {($sx0 + $sx1) / 2}] [expr {($strip_y0 + $strip_y1) / 2}] STRIPE
        incr strip_vias
    }
}
puts "Strip VSS strap: [format %.2f [microns $strip_y0]] to [format %.2f [microns $strip_y1]] um, $strip_vias vias to TopMetal1"

check_power_grid -net VDD -error_file $build_dir/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/pdn_VSS.rpt

save_stage 3_pdn
