# Top floorplan

source [file join [file dirname [info script]] .. common.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_timing
set block [ord::get_db_block]

# Count own cell and SRAM area, flops at their scan twin's size
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set area [expr {$area * max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
            }
        }
    }
    set own_area [expr {$own_area + $area}]
}

# Check the fixed outline against the lane row and the SRAM rows
set lanes [instances_of frx_lane]
set bank0 {}
set bank1 {}
foreach memory [instances_of RM_IHPSG13_2P_256x32*] {
    if {[regexp $bank0_pattern [$memory getName]]} {
        lappend bank0 $memory
    } elseif {[regexp $bank1_pattern [$memory getName]]} {
        lappend bank1 $memory
    }
}
set pointer_tables [instances_of RM_IHPSG13_2P_256x16*]
if {[llength $lanes] != 4 || [llength $bank0] != 4 || [llength $bank1] != 4 || [llength $pointer_tables] != 1} {
    error "expected 4 lanes, 4 + 4 buffer SRAMs and one pointer table, found [llength $lanes], [llength $bank0] + [llength $bank1], [llength $pointer_tables]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set buffer_master [[lindex $bank0 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]

set lane_west [expr {$core_margin_x + $lane_channel}]
set lane_row_width [expr {$lane_west + 4 * $lane_width + 3 * $lane_channel + $lane_edge}]
if {abs($lane_row_width - $die_width) > 0.001} {
    error [format "the lane row needs a die %.2f um wide, the outline is %.2f um" $lane_row_width $die_width]
}
set rows_height [expr {2 * $buffer_height + $buffer_row_channel}]
set least_height [expr {$lane_edge + $lane_height + $min_band_height + $rows_height + $row2_clearance + $core_margin_y}]
if {$die_height < $least_height} {
    error [format "the outline is %.2f um high, the lanes and SRAM rows need %.2f um" $die_height $least_height]
}
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
puts [format "Own area %.0f um2, outline %.2f x %.2f um (%.2f:1), band %.1f um, starting utilization %.1f%%" $own_area \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_height - $least_height + $min_band_height}] \
    [expr {100.0 * $own_area / ($core_area - 4 * $lane_width * $lane_height)}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $flow_dir/tracks.tcl

proc on_sites {x} {
    return [expr {floor($x / 0.48) * 0.48}]
}

# Set the lanes in a row along the south edge, lane 0 with a channel of its own for its west pins
set x $lane_west
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $x $lane_edge] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    set x [expr {$x + $lane_width + $lane_channel}]
}
set lane_top [expr {$lane_edge + $lane_height}]

# Set bank 1 below the north clearance with pins south and bank 0 below it with pins north
set row_start [expr {$core_margin_x + 2 * $macro_halo}]
set row_gap [expr {($buffer_row_end - $row_start - 4 * $buffer_width) / 3.0}]
set row2_y [expr {$die_height - $core_margin_y - $row2_clearance - $buffer_height}]
set row1_y [expr {$row2_y - $buffer_row_channel - $buffer_height}]
foreach memories [list $bank0 $bank1] y [list $row1_y $row2_y] orient {MX R0} {
    set x $row_start
    foreach memory $memories {
        place_macro -macro_name [$memory getName] -location [list [on_sites $x] $y] -orientation $orient -exact
        $memory setPlacementStatus FIRM
        set x [expr {$x + $buffer_width + $row_gap}]
    }
}
set row_east [expr {$x - $row_gap}]

# Set the pointer table at the east end of the band, pins north
set table [lindex $pointer_tables 0]
set table_width [microns [[$table getMaster] getWidth]]
place_macro -macro_name [$table getName] \
    -location [list [on_sites [expr {$die_width - $core_margin_x - $table_width}]] [expr {$lane_top + $macro_halo}]] -orientation MX -exact
$table setPlacementStatus FIRM

# Keep cells off a ring around each block, wider beside the SRAMs for their Metal5 stripes
cut_rows -halo_width_x [expr {max($macro_halo, $memory_reach)}] -halo_width_y $macro_halo

# Give each tie load its own cell, so placement does not buffer constants
repair_tie_fanout
foreach tie [instances_of sg13g2_tie*] {
    $tie setPlacementStatus NONE
}

# Place every signal pin where release 1.1 had it
# Release 1.1's pins came from regions: PHY pins under their lane, test and
# register pins west, egress north in the free corner, core_clk and
# rst_core_n at the northeast corner. The pin placer orders pins within a
# region by the netlist, which moved 197 egress and scan pins on release
# 2.0's netlist, so the pins are now taken from release 1.1's pin table.
place_pins_from_table $pin_table frx_top

save_stage 1_floorplan
