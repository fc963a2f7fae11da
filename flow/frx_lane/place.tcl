# Lane global placement

source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Set the read capture flops of each buffer SRAM in columns at its pins
# At 150 MHz the SRAM's clock to output leaves about 0.6 ns for wire and
# capture, so each B_DOUT bit drives its flops in a column centred on its pin,
# one flop a row, in the rows just outside the halo. Both SRAMs face north,
# which puts the even SRAM's columns in the channel and the odd SRAM's just
# north of it. The flops are fixed before placement and their nets are kept
# from repair, which would otherwise rebuffer them.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_master [[ord::get_db] findMaster $capture_buffer]
set capture_flops 0
set capture_buffers 0
set farthest 0.0
set channel_blockages {}
foreach memory [instances_of RM_IHPSG13_2P_256x32*] {
    set edge [expr {[[$memory getBBox] yMax] + [dbu $macro_halo]}]

    # Collect the row pieces above the halo
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y >= $edge} {
            lappend rows [list $row_y $row_x [[$row getBBox] xMax] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    # Find each pin's loads, which must all be scan flops
    set columns {}
    foreach iterm [$memory getITerms] {
        if {![regexp {^B_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $memory} {
                continue
            }
            if {![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                error "[$memory getName]/B_DOUT\[$bit\] drives [[$load getInst] getName], which is no flop"
            }
            lappend loads $load
        }
        set loads [lsort -command {apply {{a b} {compare_names [$a getInst] [$b getInst]}}} $loads]
        lappend columns [list $pin_x $bit $net $loads $box]
    }
    set columns [lsort -integer -index 0 $columns]

    # Fill each row west to east, moving a column east where its neighbour ends
    set row_end [dict create]
    foreach column $columns {
        lassign $column pin_x bit net loads box
        set cells {}
        foreach load $loads {
            lappend cells [$load getInst]
        }

        # Put the loads past the limit behind a buffer above the column
        if {[llength $loads] > $capture_fanout} {
            set buffer [odb::dbInst_create $block $buffer_master capture_buffer_$capture_buffers]
            set buffered_net [odb::dbNet_create $block capture_net_$capture_buffers]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered_net
            foreach load [lrange $loads [expr {$capture_fanout - 1}] end] {
                $load disconnect
                $load connect $buffered_net
            }
            $buffered_net setDoNotTouch 1
            lappend cells $buffer
            incr capture_buffers
        }
        $net setDoNotTouch 1

        # Take the rows over the pin, nearest first
        set column_rows {}
        foreach row $rows {
            if {[lindex $row 1] <= $pin_x && $pin_x < [lindex $row 2]} {
                lappend column_rows $row
            }
            if {[llength $column_rows] == [llength $cells]} {
                break
            }
        }
        if {[llength $column_rows] < [llength $cells]} {
            error "[$memory getName]/B_DOUT\[$bit\] needs [llength $cells] rows above its halo, found [llength $column_rows]"
        }

        foreach cell $cells row $column_rows {
            lassign $row row_y row_x row_end_x db_row
            set width [[$cell getMaster] getWidth]
            set x [expr {$pin_x - $width / 2}]
            set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
            if {[dict exists $row_end $row_y]} {
                set x [expr {max($x, [dict get $row_end $row_y])}]
            }
            set x [expr {max($x, $row_x)}]
            if {$x + $width > $row_end_x} {
                error "[$cell getName] does not fit in its row above [$memory getName]"
            }
            dict set row_end $row_y [expr {$x + $width}]
            $cell setOrient [$db_row getOrient]
            $cell setLocation $x $row_y
            $cell setPlacementStatus FIRM
            set cell_box [$cell getBBox]
            set distance [microns [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $pin_x)
                                         + ([$cell_box yMax] + [$cell_box yMin]) / 2 - [$box yMax]}]]
            set farthest [expr {max($farthest, $distance)}]
        }
        incr capture_flops [llength $loads]
    }

    # Keep the channel above the columns clear until the spares are placed
    # Left open, its last rows filled with other logic, and the spare cluster
    # that the channel's flops need found no free site within reach.
    foreach other [instances_of RM_IHPSG13_2P_256x32*] {
        set channel_top [expr {[[$other getBBox] yMin] - [dbu $macro_halo]}]
        set channel_bottom [lindex [lsort -integer -unique [lmap row $rows {lindex $row 0}]] $capture_fanout]
        if {$channel_top > $channel_bottom && $channel_bottom > [[$memory getBBox] yMax]} {
            lappend channel_blockages [odb::dbBlockage_create $block [[$block getCoreArea] xMin] $channel_bottom \
                [expr {[[$memory getBBox] xMax] + [dbu $macro_halo]}] $channel_top]
        }
    }
}
puts "Channel rows held for the spares: [llength $channel_blockages] blockages"
puts [format "Read capture: %d flops and %d buffers fixed at their pins, farthest %.1f um from its pin" \
    $capture_flops $capture_buffers $farthest]

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# Legalize, then set the spare clusters into free sites
detailed_placement
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
source $flow_dir/spares.tcl
place_spare_clusters
check_placement
report_design_area

save_stage 4_place
