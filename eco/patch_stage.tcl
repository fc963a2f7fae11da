# Functional ECO on the routed top

set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/scan.tcl

set eco_name $::env(ECO_NAME)
puts "Opening $::env(ECO_START) for $eco_name"
read_db $::env(ECO_START)
read_timing
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

# Note each cell's master, place and status before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Distance from a point to the nearest pin of a net, in database units
proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found bx by
        if {$found} {
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
    }
    return $best
}

# Net of the candidates nearest to a point that can take one more load
# The kit's Liberty allows a fanout of 8, which sign-off holds every net to.
set max_fanout 8
proc fanout {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc nearest_net {names x y {limit 1}} {
    global block max_fanout
    set best ""
    set best_distance ""
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "patch names net $name, which the database lacks"
        }
        if {$limit && [fanout $net] >= $max_fanout} {
            continue
        }
        set distance [net_distance $net $x $y]
        if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Copy of a net that can take one more load
# Where every copy is at the fanout limit, the nearest one hands its two
# loads nearest to the point to a new buffer, which takes the new load too.
set splits {}
proc net_with_room {names x y} {
    global block db splits
    set net [nearest_net $names $x $y]
    if {$net ne ""} {
        return $net
    }
    set net [nearest_net $names $x $y 0]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [$iterm getInst]] px py
            lappend loads [list [expr {abs($px - $x) + abs($py - $y)}] $iterm]
        }
    }
    set loads [lrange [lsort -integer -index 0 $loads] 0 1]
    set name ${eco_name}_split_[llength $splits]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set points {}
    foreach load $loads {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $output
        lappend points [centre [$iterm getInst]]
    }
    lappend points [list $x $y]
    lassign [mean_point $points] bx by
    $buffer setLocation [expr {$bx - [[$buffer getMaster] getWidth] / 2}] [expr {$by - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend splits $buffer
    puts "Split [$net getName] at its fanout limit: $name takes [llength $loads] of its loads"
    return $output
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Create the new registers and logic, unplaced
# New cells take names of their own, since the new synthesis numbers its
# gates afresh and its names can meet the layout's.
set new_cells {}
set connections [dict create]
set register_names {}
foreach entry $patch_registers {
    lassign $entry name master pins
    if {[$block findInst $name] ne "NULL"} {
        error "register $name is already in the database"
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "register $name ($master) has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    lappend new_cells $inst
    lappend register_names $name
    dict set connections $name $pins
}
set index 0
foreach entry $patch_cells {
    lassign $entry synth_name master pins
    set name ${eco_name}_cell_$index
    incr index
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    dict set connections $name $pins
}
puts "Cells created: [llength $new_cells] ([llength $register_names] registers)"

# Create the patch's own nets
proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

foreach inst $new_cells {
    dict for {pin reference} [dict get $connections [$inst getName]] {
        if {[lindex $reference 0] eq "net"} {
            [$inst findITerm $pin] connect [patch_net [lindex $reference 1]]
        }
    }
}
foreach entry $patch_rewired {
    lassign $entry name pin reference
    if {[lindex $reference 0] eq "net"} {
        patch_net [lindex $reference 1]
    }
}

# Place the new cells where their pins pull them
# Each cell starts at the mean of the registers that it feeds or reads and
# then moves, ten times over, to the mean of its pins. A net that the layout
# already carries in several buffered copies is taken at the copy nearest to
# the cell.
set positions [dict create]
proc pin_points {inst} {
    global connections positions block
    set points {}
    lassign [dict get $positions [$inst getName]] x y
    dict for {pin reference} [dict get $connections [$inst getName]] {
        switch [lindex $reference 0] {
            layout {
                set net [nearest_net [lrange $reference 1 end] $x $y]
                if {$net eq ""} {
                    continue
                }
                set best ""
                foreach iterm [$net getITerms] {
                    lassign [centre [$iterm getInst]] px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set point [list $px $py]
                    }
                }
                lappend points $point
            }
            net {
                set net [$block findNet [lindex $reference 1]]
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other eq $inst} {
                        continue
                    }
                    if {[dict exists $positions [$other getName]]} {
                        lappend points [dict get $positions [$other getName]]
                    } elseif {[$other isPlaced]} {
                        lappend points [centre $other]
                    }
                }
            }
        }
    }
    return $points
}

proc mean_point {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

set rewired_points {}
foreach entry $patch_rewired {
    lappend rewired_points [centre [$block findInst [lindex $entry 0]]]
}
foreach inst $new_cells {
    dict set positions [$inst getName] [mean_point $rewired_points]
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_cells {
        set points [pin_points $inst]
        if {[llength $points]} {
            dict set positions [$inst getName] [mean_point $points]
        }
    }
}

# Legalize new cells alone
# Every other cell is locked, so detailed placement moves only the new ones
# into free sites, and each cell gets its start status back afterwards.
proc legalize {cells} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        } elseif {[lsearch -exact $cells $inst] < 0 && [$inst isPlaced]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    foreach inst $cells {
        lassign [centre $inst] x y
        puts [format "Placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    }
}

foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
}
legalize $new_cells

# Connect the nets that the layout already carries, at the nearest copy
foreach inst $new_cells {
    lassign [centre $inst] x y
    dict for {pin reference} [dict get $connections [$inst getName]] {
        if {[lindex $reference 0] eq "layout"} {
            set net [net_with_room [lrange $reference 1 end] $x $y]
            [$inst findITerm $pin] connect $net
            puts "Connected [$inst getName]/$pin to [$net getName]"
        }
    }
}

# Hang each new register on a nearby leaf of its clock tree
# A leaf is a net that clocks flops of the same clock port, and no leaf
# behind a clock gate, which would clock the new register only with its bank.
set clock_leaves [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    if {[clock_gated $clock_pin]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net ne "NULL"} {
        dict set clock_leaves [$net getName] [clock_root $clock_pin]
    }
}
foreach name $register_names {
    set inst [$block findInst $name]
    set port [lindex [dict get [dict get $connections $name] CLK] 1]
    lassign [centre $inst] x y
    set best ""
    dict for {leaf root} $clock_leaves {
        if {$root ne $port} {
            continue
        }
        set net [$block findNet $leaf]
        set sinks [fanout $net]
        if {$sinks >= $max_fanout} {
            continue
        }
        set distance [net_distance $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_sinks $sinks
        }
    }
    if {$best eq ""} {
        error "no $port leaf with room near $name"
    }
    [$inst findITerm CLK] connect $best
    puts [format "Clocked %s from leaf %s (%d sinks before, %.1f um away)" $name [$best getName] $best_sinks [microns $best_distance]]
}

# Stitch each new register into the scan chain of the nearest flop of its clock
# The new flop goes just ahead of that flop, so the chain keeps its ends. Its
# scan enable comes from the nearest copy of scan_en with room.
set scan_enables {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [lsearch -exact $new_cells $inst] < 0} {
        lappend scan_enables [[$enable getNet] getName]
    }
}
set scan_enables [lsort -unique $scan_enables]
foreach name $register_names {
    set inst [$block findInst $name]
    set port [lindex [dict get [dict get $connections $name] CLK] 1]
    lassign [centre $inst] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other findITerm SCD] eq "NULL" || [[$other findITerm SCD] getNet] eq "NULL"} {
            continue
        }
        if {[clock_root [$other findITerm CLK]] ne $port} {
            continue
        }
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set scan_net [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [net_with_room $scan_enables $x $y]
    puts [format "Stitched %s ahead of %s (%.1f um away), scan data from %s, scan enable from %s" $name [$best getName] \
        [microns $best_distance] [$scan_net getName] [[[$inst findITerm SCE] getNet] getName]]
}

# Move the changed register inputs onto the new logic
set freed {}
foreach entry $patch_rewired {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {[lindex $reference 0] eq "net"} {
        set net [$block findNet [lindex $reference 1]]
    } else {
        lassign [centre [$block findInst $name]] x y
        set net [net_with_room [lrange $reference 1 end] $x $y]
    }
    $iterm connect $net
    puts "Rewired $name/$pin from [$old getName] to [$net getName]"
    lappend freed $old
}

# Legalize the buffers that split nets at their fanout limit
if {[llength $splits]} {
    legalize $splits
    set new_cells [concat $new_cells $splits]
}

# Sweep the logic that no longer has a load
# Registers, memories, lanes and the clock tree are never swept.
set removed {}
set touched [dict create]
proc sweep {net} {
    global removed touched
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed "[$driver getName] ([$master getName])"
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        dict set touched [$input getName] 1
        sweep $input
    }
}
foreach net $freed {
    dict set touched [$net getName] 1
    sweep $net
}
puts "Cells swept: [llength $removed]"
foreach line $removed {
    puts "  swept $line"
}

# Route again only the nets whose pins changed
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
set_thread_count 8
detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/${eco_name}_drc.rpt \
    -verbose 1
set_thread_count 4

# Check the antennas on the new wires
set antenna_count [check_antennas -report_file $build_dir/${eco_name}_antenna.rpt]
puts "Antenna violations after the patch: $antenna_count"
if {$antenna_count > 0} {
    error "the patch's wires break the antenna rule, see $build_dir/${eco_name}_antenna.rpt"
}

# Refill and write the patched database
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Count what changed against the start
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        lassign [dict get $start_cells $name] master location
        if {$location ne [$inst getLocation]} {
            incr moved
            puts "Moved $name"
        }
    }
}
puts "Patch: [llength $new_cells] cells added, [llength $removed] swept, $moved start cells moved, [dict size $touched] nets routed again"

# Hand the patched database to the setup and hold ECO as its routed start
write_verilog $build_dir/8_final.v
save_stage 8_final
