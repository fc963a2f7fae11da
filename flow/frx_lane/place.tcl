# Lane global placement

source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Set the read capture flops of each buffer SRAM in columns at its pins
# At 150 MHz the SRAM's clock to output leaves about 0.6 ns for wire and
# capture, so each B_DOUT bit drives its flops in a column at its pin, one
# flop a row, in the rows just outside the halo on the side that the pins
# face: above the even SRAM and below the odd SRAM, both in the band between
# them. Each flop's D pin stands over the B_DOUT pin where its neighbours
# leave room. The flops are fixed before placement and their nets are kept
# from repair, which would otherwise rebuffer them.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_master [[ord::get_db] findMaster $capture_buffer]
set capture_flops 0
set capture_buffers 0
set farthest 0.0
foreach memory [instances_of RM_IHPSG13_2P_256x32*] {
    set memory_box [$memory getBBox]

    # Find each pin's loads, which must all be scan flops, and the side its pins face
    set columns {}
    set side ""
    foreach iterm [$memory getITerms] {
        if {![regexp {^B_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] >= [$memory_box yMax]} {
            set pin_side north
            set pin_y [$box yMax]
        } elseif {[$box yMin] <= [$memory_box yMin]} {
            set pin_side south
            set pin_y [$box yMin]
        } else {
            error "[$memory getName]/B_DOUT\[$bit\] is on neither the north nor the south edge"
        }
        if {$side ne "" && $side ne $pin_side} {
            error "[$memory getName] has B_DOUT pins on both edges"
        }
        set side $pin_side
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
        set direct {}
        set gated {}
        foreach load $loads {
            if {[string match $capture_direct [[$load getInst] getName]]} {
                lappend direct $load
            } else {
                lappend gated $load
            }
        }
        lappend columns [list $pin_x $pin_y $bit $net [concat $direct $gated]]
    }
    set columns [lsort -integer -index 0 $columns]

    # Collect the row pieces outside the halo on the pins' side, nearest first
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$side eq "north" && [$row_box yMin] >= [$memory_box yMax] + [dbu $macro_halo]} {
            lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax] $row]
        } elseif {$side eq "south" && [$row_box yMax] <= [$memory_box yMin] - [dbu $macro_halo]} {
            lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax] $row]
        }
    }
    set rows [lsort -integer -index 0 [expr {$side eq "north" ? "-increasing" : "-decreasing"}] $rows]
    puts "[$memory getName]: B_DOUT pins face $side, [llength $columns] columns"

    # Fill each row west to east, moving a flop east where its neighbour ends
    set row_end [dict create]
    foreach column $columns {
        lassign $column pin_x pin_y bit net loads
        set cells {}
        foreach load $loads {
            lappend cells [$load getInst]
        }

        # Put the loads past the limit behind a buffer at the column's far end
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

        # Take the rows at the pin, nearest first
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
            error "[$memory getName]/B_DOUT\[$bit\] needs [llength $cells] rows beside its halo, found [llength $column_rows]"
        }

        foreach cell $cells row $column_rows {
            lassign $row row_y row_x row_end_x db_row
            set width [[$cell getMaster] getWidth]
            $cell setOrient [$db_row getOrient]
            $cell setLocation $row_x $row_y
            set input [$cell findITerm D]
            if {$input eq "NULL"} {
                set input [$cell findITerm A]
            }
            set input_box [$input getBBox]
            set offset [expr {([$input_box xMin] + [$input_box xMax]) / 2 - $row_x}]
            set x [expr {$pin_x - $offset}]
            set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
            if {[dict exists $row_end $row_y]} {
                set x [expr {max($x, [dict get $row_end $row_y])}]
            }
            set x [expr {max($x, $row_x)}]
            if {$x + $width > $row_end_x} {
                error "[$cell getName] does not fit in its row beside [$memory getName]"
            }
            dict set row_end $row_y [expr {$x + $width}]
            $cell setLocation $x $row_y
            $cell setPlacementStatus FIRM
            set input_box [$input getBBox]
            set distance [microns [expr {abs(([$input_box xMin] + [$input_box xMax]) / 2 - $pin_x)
                                         + abs(([$input_box yMin] + [$input_box yMax]) / 2 - $pin_y)}]]
            set farthest [expr {max($farthest, $distance)}]
        }
        incr capture_flops [llength $loads]
    }

    # Give the SRAM's capture flops a scan enable tree of their own
    # They fill two long rows at the pins, and left on the scan_en tree they
    # turn it into chains that reach the receive flops late.
    set scan_loads {}
    set sum_x 0
    set sum_y 0
    foreach column $columns {
        foreach load [lindex $column 4] {
            set scan_pin [[$load getInst] findITerm SCE]
            if {$scan_pin ne "NULL" && [$scan_pin getNet] ne "NULL" && [[$scan_pin getNet] getName] eq "scan_en"} {
                lappend scan_loads $scan_pin
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
        }
    }
    if {[llength $scan_loads]} {
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $capture_scan_buffer] [$memory getName]_scan_root]
        set root_net [odb::dbNet_create $block [$memory getName]_scan_root_net]
        [$root findITerm A] connect [$block findNet scan_en]
        [$root findITerm X] connect $root_net
        foreach scan_pin $scan_loads {
            $scan_pin disconnect
            $scan_pin connect $root_net
        }
        $root setLocation [expr {$sum_x / [llength $scan_loads]}] [expr {$sum_y / [llength $scan_loads]}]
        $root setPlacementStatus PLACED
        puts "[$memory getName]: [llength $scan_loads] capture flops on a scan enable root of their own"
    }
}
puts [format "Read capture: %d flops and %d buffers fixed at their pins, farthest input %.1f um from its pin" \
    $capture_flops $capture_buffers $farthest]

# Give the receive flops a scan enable tree of their own
# Their stage budget into rxclk leaves about 0.7 ns from the scan_en pin, and
# sharing one tree with the core flops made repair string inverter chains on
# their branch. The root stands at the pin.
source $flow_dir/scan.tcl
set scan_enable [$block findNet scan_en]
set receive_loads {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_root $clock_pin] eq "rxclk"} {
        lappend receive_loads $iterm
    }
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $receive_scan_buffer] receive_scan_root]
set root_net [odb::dbNet_create $block receive_scan_root_net]
[$root findITerm A] connect $scan_enable
[$root findITerm X] connect $root_net
foreach iterm $receive_loads {
    $iterm disconnect
    $iterm connect $root_net
}
set pin_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
$root setLocation [expr {max([$pin_box xMax], [$core xMin])}] [expr {[$pin_box yMin] - [[$root getMaster] getHeight] / 2}]
$root setPlacementStatus PLACED
puts "Receive flops on a scan enable root of their own: [llength $receive_loads]"

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# Legalize, then set the spare clusters into free sites
detailed_placement
source $flow_dir/spares.tcl
place_spare_clusters
check_placement
report_design_area

save_stage 4_place
