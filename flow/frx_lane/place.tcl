# Lane global placement

source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Split items of {x y object} across their wider spread into parts of size, the last part smaller
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
    set half [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# Drive a net's loads through two levels of inverters at the centres of their groups
proc build_inverter_tree {net size upper_master lower_master prefix} {
    global block
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set tree_nets {}
    set lower_cells {}
    if {[llength $loads] == 0} {
        puts "[$net getName]: no loads"
        return {}
    }
    set index 0
    foreach group [bisect $loads $size] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set cell [odb::dbInst_create $block $lower_master ${prefix}_lower_$index]
        set cell_net [odb::dbNet_create $block ${prefix}_lower_net_$index]
        [$cell findITerm Y] connect $cell_net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $cell_net
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend lower_cells [list $x $y $cell]
        lappend tree_nets $cell_net
        incr index
    }
    set index 0
    foreach group [bisect $lower_cells $size] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set cell [odb::dbInst_create $block $upper_master ${prefix}_upper_$index]
        set cell_net [odb::dbNet_create $block ${prefix}_upper_net_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $cell_net
        foreach item $group {
            [[lindex $item 2] findITerm A] connect $cell_net
        }
        $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $cell setPlacementStatus PLACED
        lappend tree_nets $cell_net
        incr index
    }
    puts "[$net getName]: [llength $loads] loads behind [llength $lower_cells] inverters under $index"
    return $tree_nets
}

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
set capture_scan_roots {}
set capture_scan_nets {}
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
        lappend capture_scan_roots $root
        lappend capture_scan_nets $root_net
        puts "[$memory getName]: [llength $scan_loads] capture flops on a scan enable root of their own"
    }
}
puts [format "Read capture: %d flops and %d buffers fixed at their pins, farthest input %.1f um from its pin" \
    $capture_flops $capture_buffers $farthest]

# Give the receive flops scan enable trees of their own
# Their stage budget into rxclk leaves about 0.65 ns from the scan_en pin, and
# sharing one tree with the core flops made repair string inverter chains on
# their branch. The receive logic's flops, which lie in the band, hang from
# a root at the north end of the west slot, fed by the pin, which drives the
# wire straight down the west edge past the odd SRAM to the tree's upper
# inverters. A second buffer at the south end cost 0.15 ns. The other
# receive flops hang from a root at the pin. The roots are kept from the
# placer's repair, which took them out and strung the loads again.
source $flow_dir/scan.tcl
set scan_enable [$block findNet scan_en]
set pin_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set upper_memory [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [instances_of RM_IHPSG13_2P_256x32*]] end]
set slot_south [expr {[[$upper_memory getBBox] yMin] - [dbu $macro_halo] - $row_height}]
set slot_north [expr {[[$upper_memory getBBox] yMax] + [dbu $macro_halo]}]
set receive_loads [dict create band {} pin {}]
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [clock_root $clock_pin] ne "rxclk"} {
        continue
    }
    dict lappend receive_loads [expr {[regexp $receive_modules [$inst getName]] ? "band" : "pin"}] $iterm
}
set scan_master [[ord::get_db] findMaster $receive_scan_buffer]
set scan_roots [dict create \
    band [list $scan_enable [$core xMin] $slot_north] \
    pin  [list $scan_enable [expr {max([$pin_box xMax], [$core xMin])}] [expr {[$pin_box yMin] - $row_height / 2}]]]
set held_nets {}
set held_cells {}

# Move the core side's loads behind a root of their own at the pin
# The core flops, the read capture roots and the spare flops hang from it,
# so the pin drives only the roots, and its net is kept as built. Timing
# driven placement had put the receive trunk behind two inverters of the
# core side's tree, which cost the rxclk flops 0.11 ns of their budget.
set core_root [odb::dbInst_create $block $scan_master core_scan_root]
set core_root_net [odb::dbNet_create $block core_scan_root_net]
set core_loads 0
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_root $clock_pin] eq "rxclk"} {
        continue
    }
    $iterm disconnect
    $iterm connect $core_root_net
    incr core_loads
}
[$core_root findITerm A] connect $scan_enable
[$core_root findITerm X] connect $core_root_net
$core_root setLocation [expr {max([$pin_box xMax], [$core xMin])}] [expr {[$pin_box yMin] + $row_height / 2}]
lappend held_cells $core_root
lappend held_nets $scan_enable
puts "Core flops on the scan enable root at the pin: $core_loads"
dict for {place loads} $receive_loads {
    lassign [dict get $scan_roots $place] feed x y
    set root [odb::dbInst_create $block $scan_master receive_scan_root_$place]
    set root_net [odb::dbNet_create $block receive_scan_root_net_$place]
    [$root findITerm A] connect $feed
    [$root findITerm X] connect $root_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    $root setLocation $x $y
    lappend held_nets $root_net
    lappend held_cells $root
    puts "Receive flops on the scan enable root at the $place: [llength $loads]"
}
foreach cell [concat $held_cells $capture_scan_roots] {
    lassign [$cell getLocation] x y
    set free [free_site_near $x $y [[$cell getMaster] getWidth]]
    if {$free eq ""} {
        error "no free site for [$cell getName] near ([microns $x], [microns $y]) um"
    }
    lassign $free x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
}
foreach net [concat $held_nets $capture_scan_nets] {
    $net setDoNotTouch 1
}

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# Sort the receive flops between their roots by where they were placed
# The roots' nets are let go here for the tree stage's repair.
set band_top [expr {[[$upper_memory getBBox] yMin] - [dbu $macro_halo]}]
set band_net [$block findNet receive_scan_root_net_band]
set pin_net [$block findNet receive_scan_root_net_pin]
set moved 0
foreach net [concat $held_nets $capture_scan_nets] {
    $net setDoNotTouch 0
}
$scan_enable setDoNotTouch 1
foreach net [list $band_net $pin_net] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set target [expr {$y < $band_top ? $band_net : $pin_net}]
        if {$target ne $net} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
}
puts "Receive flops moved to the root on their side of the odd SRAM: $moved"

# Build each root's tree of inverter pairs
# Repair built these trees of buffers four levels deep, chained where the
# loads are dense, and 0.2 ns too slow for the budget. The trees' nets take
# no buffers from here on, and their cells are left to sizing.
set scan_tree_nets {}
foreach net [list $band_net $pin_net] {
    set master_upper [[ord::get_db] findMaster $scan_tree_upper]
    set master_lower [[ord::get_db] findMaster $scan_tree_lower]
    lappend scan_tree_nets {*}[build_inverter_tree $net $scan_tree_fanout $master_upper $master_lower [$net getName]]
    lappend scan_tree_nets $net
}
foreach net $scan_tree_nets {
    $net setDoNotTouch 1
}

# Keep the trees' inverters at their sizes
# Repair sized the upper inverters down to drive 8, which then took 0.32 ns
# to drive their lower inverters.
set kept_inverters 0
foreach net $scan_tree_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr kept_inverters
        }
    }
}
puts "Scan enable tree cells kept at their sizes: $kept_inverters"

# Legalize, then set the spare clusters into free sites
detailed_placement
source $flow_dir/spares.tcl
set spare_scan_net core_scan_root_net
place_spare_clusters
check_placement
report_design_area

save_stage 4_place
