# Metal-only change on spare cells

set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/scan.tcl

set eco_name $::env(ECO_NAME)
set max_fanout 8
puts "Opening $::env(ECO_START) for $eco_name"
read_db $::env(ECO_START)
read_timing
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

# Longest wire that one spare stage drives, in microns
# At about 0.17 fF/um, 400 um of wire and a few pins stay near 0.08 pF,
# well inside the spare kinds' 0.3 pF and their slew limit at the slow corner.
set stage_reach [dbu $::env(ECO_STAGE_REACH)]

# Note each cell's master, place and status before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [microns $value]]
}

proc fanout {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Point of a pin, a port or a cell
proc place_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return [centre $inst]
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    error "patch anchor $name is neither a cell nor a placed port of the database"
}

# Pin of a net nearest to a point, with its distance
proc nearest_pin {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set here [centre [$iterm getInst]]
        set gap [distance $here $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $here $gap]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            set gap [distance [list $x $y] $point]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list [list $x $y] $gap]
            }
        }
    }
    return $best
}

# Copy of a net nearest to a point that can take one more load
proc tap {names point what} {
    global block max_fanout
    set best ""
    set full 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "patch names net $name, which the database lacks"
        }
        if {[fanout $net] >= $max_fanout} {
            incr full
            continue
        }
        set pin [nearest_pin $net $point]
        if {$pin ne "" && ($best eq "" || [lindex $pin 1] < [lindex $best 1])} {
            set best [list $net [lindex $pin 1]]
        }
    }
    if {$best eq ""} {
        error "no copy of $what has room for one more load: all [llength $names] copies drive $max_fanout"
    }
    return [lindex $best 0]
}

# Gather the pool
# A spare is unused while every input sits on a tie net of its own cluster.
set pool_prefix $spare_prefix
set tie_master $spare_tie_master
proc cluster_of {name} {
    global pool_prefix
    if {![regexp "^${pool_prefix}_(c\[0-9\]+)_" $name -> cluster]} {
        return ""
    }
    return $cluster
}

proc unused {inst} {
    global tie_master
    set cluster [cluster_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && [[$driver getMaster] getName] eq $tie_master && [cluster_of [$driver getName]] eq $cluster} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

set pool {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${pool_prefix}_* $name] && [[$inst getMaster] getName] ne $tie_master && [unused $inst]} {
        lappend pool $inst
    }
}
set pool [lsort -command compare_names $pool]
puts "Unused spares in the pool: [llength $pool]"

# Take the unused spare of a kind nearest to a point
# With a limit and a goal, take the one within the limit nearest the goal.
set used {}
proc take {kinds point {limit ""} {goal ""}} {
    global pool used
    set best ""
    foreach inst $pool {
        if {[lsearch -exact $used $inst] >= 0 || [lsearch -exact $kinds [[$inst getMaster] getName]] < 0} {
            continue
        }
        set gap [distance [centre $inst] $point]
        if {$limit ne "" && $gap > $limit} {
            continue
        }
        if {$goal ne ""} {
            set gap [distance [centre $inst] $goal]
        }
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lappend used [lindex $best 0]
    return [lindex $best 0]
}

# Free a spare for rewiring
# Its dont_touch and that of the tie nets that it leaves are lifted, and its
# inputs come off the tie nets.
set tie_nets {}
proc free_spare {inst} {
    global tie_nets
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $net setDoNotTouch 0
            lappend tie_nets $net
            $iterm disconnect
        }
    }
}

proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Anchor every patch cell
# A cell sits at the median of the registers and ports that its function
# reads, and a cell that feeds a changed register input sits at that register.
proc median_point {references} {
    set xs {}
    set ys {}
    foreach reference $references {
        lassign [place_of $reference] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return ""
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# A pipeline register of the patch sits halfway between its source's
# anchor and its loads' anchor.
set anchors [dict create]
foreach entry $patch_anchors {
    lassign $entry name references mode
    if {$mode eq "between"} {
        lassign [median_point [lindex $references 0]] x0 y0
        lassign [median_point [lindex $references 1]] x1 y1
        set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    } else {
        set point [median_point $references]
    }
    if {$point eq ""} {
        error "patch cell $name has no anchor"
    }
    dict set anchors $name $point
}

# Bind each patch cell to the nearest unused spare of its kind
set bound [dict create]
set connections [dict create]
set registers {}
foreach entry $patch_registers {
    lassign $entry name master pins
    set twin [scan_twin $master]
    set spare [take [list $twin] [dict get $anchors $name]]
    if {$spare eq ""} {
        error "no unused $twin is left for register $name"
    }
    dict set bound $name $spare
    dict set connections $name $pins
    lappend registers $name
}
# A gate can also take a spare of a kind that computes the same with joined
# inputs (a nor2 as an a21oi with A1 and A2 joined), so that a cone stays in
# the cluster nearest its anchor.
set substitutes {
    sg13g2_nor2_1  {sg13g2_a21oi_1 {A1 A A2 A B1 B Y Y}}
    sg13g2_nand2_1 {sg13g2_o21ai_1 {A1 A A2 A B1 B Y Y}}
    sg13g2_inv_1   {sg13g2_nand2_1 {A A B A Y Y} sg13g2_nor2_1 {A A B A Y Y}}
}
foreach entry $patch_cells {
    lassign $entry name master pins
    set kinds [list $master]
    if {[dict exists $substitutes $master]} {
        lappend kinds {*}[dict keys [dict get $substitutes $master]]
    }
    set spare [take $kinds [dict get $anchors $name]]
    if {$spare eq ""} {
        error "no unused $master or equivalent is left for patch cell $name"
    }
    set kind [[$spare getMaster] getName]
    if {$kind ne $master} {
        set mapped {}
        dict for {spare_pin patch_pin} [dict get $substitutes $master $kind] {
            dict set mapped $spare_pin [dict get $pins $patch_pin]
        }
        set pins $mapped
        puts "Patch cell $name ($master) takes a $kind with joined inputs"
    }
    dict set bound $name $spare
    dict set connections $name $pins
}
dict for {name spare} $bound {
    puts [format "Bound %s to %s (%s), %s um from its anchor" $name [$spare getName] [[$spare getMaster] getName] \
        [um [distance [centre $spare] [dict get $anchors $name]]]]
    free_spare $spare
}

# Move the changed register inputs off their old nets
set old_nets [dict create]
foreach entry $patch_rewired {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [lindex $reference 1]]
    puts "Rewired $name/$pin to [lindex $reference 1]"
}

# Connect the patch cells
# A net that the layout carries in several copies is tapped at the copy
# nearest to the spare that has room under the fanout limit.
set taps {}
dict for {name spare} $bound {
    set point [centre $spare]
    dict for {pin reference} [dict get $connections $name] {
        set iterm [$spare findITerm $pin]
        switch [lindex $reference 0] {
            net {
                $iterm connect [patch_net [lindex $reference 1]]
            }
            old {
                $iterm connect [dict get $old_nets [lindex $reference 1]]
            }
            layout {
                set net [tap [lrange $reference 1 end] $point "$name/$pin"]
                $iterm connect $net
                lappend taps [list [$spare getName]/$pin [$net getName]]
            }
        }
    }
}

# Clock each new register from the nearest leaf of its clock with room
# A leaf is a net that clocks flops of the same clock port. Most leaves
# already drive eight sinks, so the nearest leaf with room can be far off.
set clock_leaves [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $used $inst] >= 0} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net ne "NULL" && ![string match ${pool_prefix}_* [$net getName]]} {
        dict set clock_leaves [$net getName] [clock_root $clock_pin]
    }
}
set leaves_used [dict create]
foreach name $registers {
    set spare [dict get $bound $name]
    set port [lindex [dict get [dict get $connections $name] CLK] 1]
    set point [centre $spare]
    set best ""
    dict for {leaf root} $clock_leaves {
        if {$root ne $port} {
            continue
        }
        set net [$block findNet $leaf]
        if {[fanout $net] >= $max_fanout} {
            continue
        }
        set gap [lindex [nearest_pin $net $point] 1]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no $port leaf has room for $name"
    }
    set sinks [fanout $best]
    [$spare findITerm CLK] connect $best
    dict set leaves_used $name $best
    lappend taps [list [$spare getName]/CLK [$best getName]]
    puts [format "Clocked %s from leaf %s (%d sinks before, nearest pin %s um away)" [$spare getName] [$best getName] \
        $sinks [um $best_gap]]
}

# Stitch each new register into the scan chain of its leaf
# The register goes just ahead of the nearest chain flop on the same leaf,
# so both share a clock arrival and the shift hold margin stays as it was.
set scan_enables {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [lsearch -exact $used $inst] < 0 && \
        ![string match ${pool_prefix}_* [$inst getName]]} {
        lappend scan_enables [[$enable getNet] getName]
    }
}
set scan_enables [lsort -unique $scan_enables]
foreach name $registers {
    set spare [dict get $bound $name]
    set leaf [dict get $leaves_used $name]
    set point [centre $spare]
    set best ""
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {$other eq $spare || [$other findITerm SCD] eq "NULL" || [[$other findITerm SCD] getNet] eq "NULL"} {
            continue
        }
        set gap [distance [centre $other] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no chain flop on leaf [$leaf getName] for $name"
    }
    set scan_net [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$spare findITerm SCD] connect $scan_net
    [$best findITerm SCD] connect [[$spare findITerm Q] getNet]
    set enable [tap $scan_enables $point "scan_en"]
    [$spare findITerm SCE] connect $enable
    lappend taps [list [$spare getName]/SCD [$scan_net getName]] [list [$best getName]/SCD [[[$spare findITerm Q] getNet] getName]] \
        [list [$spare getName]/SCE [$enable getName]]
    puts [format "Stitched %s ahead of %s (%s um away), scan data from %s, scan enable from %s" [$spare getName] \
        [$best getName] [um $best_gap] [$scan_net getName] [$enable getName]]
}

# Carry long nets through spare inverting stages
# Each stage takes an unused inv, nand2 or nor2 (inputs joined) within reach
# of the last point and nearest the load, and an even count of stages keeps
# the polarity.
set repeater_kinds {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1}
set repeaters {}
set carries 0
proc carry {net target_inst} {
    global stage_reach repeater_kinds repeaters eco_name block carries

    # Measure from the nearest pin of the net off the load cell
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $target_inst && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set target [centre $target_inst]
    foreach load $loads {
        $load disconnect
    }
    set found [nearest_pin $net $target]
    foreach load $loads {
        $load connect $net
    }
    if {$found eq ""} {
        return
    }
    lassign $found start gap
    if {$gap <= $stage_reach} {
        return
    }

    # Pick stages toward the load
    set stages {}
    set point $start
    while {[distance $point $target] > $stage_reach || [llength $stages] % 2} {
        set best ""
        foreach kind $repeater_kinds {
            set spare [take [list $kind] $point $stage_reach $target]
            if {$spare eq ""} {
                continue
            }
            set left [distance [centre $spare] $target]
            if {$best eq "" || $left < [lindex $best 1]} {
                if {$best ne ""} {
                    release [lindex $best 0]
                }
                set best [list $spare $left]
            } else {
                release $spare
            }
        }
        if {$best eq "" || ([lindex $best 1] >= [distance $point $target] && [distance $point $target] > $stage_reach)} {
            error [format "no unused inverting spare within %s um of %s on the way from %s to %s" [um $stage_reach] \
                [list [um [lindex $point 0]] [um [lindex $point 1]]] [$net getName] [$target_inst getName]]
        }
        lappend stages [lindex $best 0]
        set point [centre [lindex $best 0]]
    }

    # Wire the stages in
    foreach load $loads {
        $load disconnect
    }
    set from $net
    set index 0
    foreach spare $stages {
        free_spare $spare
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $from
            }
        }
        set from [odb::dbNet_create $block ${eco_name}_carry_${carries}_$index]
        [$spare findITerm Y] connect $from
        lappend repeaters [list [$spare getName] [$net getName]]
        incr index
    }
    foreach load $loads {
        $load connect $from
    }
    incr carries
    puts [format "Carried %s to %s through %d stages: %s" [$net getName] [$target_inst getName] \
        [llength $stages] [join [lmap spare $stages {$spare getName}] ", "]]
}

proc release {spare} {
    global used
    set index [lsearch -exact $used $spare]
    set used [lreplace $used $index $index]
}

# Check every net of the used spares for a load beyond reach
foreach spare [lsort -unique $used] {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            carry $net $spare
        } elseif {[$iterm isOutputSignal]} {
            foreach load [lsort -unique [lmap other [$net getITerms] {$other getInst}]] {
                if {$load ne $spare} {
                    carry $net $load
                }
            }
        }
    }
}

# Set dont_touch again on the used spares and the tie nets that they left
foreach spare [lsort -unique $used] {
    $spare setDoNotTouch 1
}
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}
puts "Spares used: [llength [lsort -unique $used]] ([llength $repeaters] of them repeater stages)"

# Route again only the nets whose pins changed
set touched [dict create]
foreach spare [lsort -unique $used] {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [concat [lsort -unique $tie_nets] [dict values $old_nets]] {
    dict set touched [$net getName] 1
}
foreach entry $patch_rewired {
    set iterm [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
    dict set touched [[$iterm getNet] getName] 1
}
foreach item $taps {
    dict set touched [lindex $item 1] 1
}
puts "Nets to route again: [dict size $touched]"
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count $::env(ECO_THREADS)
detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/9_eco_drc.rpt \
    -verbose 1
set_thread_count 4

# Check the antennas on the new wires
set antenna_count [check_antennas -report_file $build_dir/9_eco_antenna.rpt]
puts "Antenna violations after the change: $antenna_count"
if {$antenna_count > 0} {
    error "the change's wires break the antenna rule, see $build_dir/9_eco_antenna.rpt"
}

# Check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "Added $name"
        incr changed
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        puts "Resized or moved $name"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "the change touched the base layers: $changed cells differ, [llength [$block getInsts]] cells against [dict size $start_cells]"
}
puts "Base layers unchanged: [dict size $start_cells] cells in their start places"

# Write the map from RTL names to spares, the taps and the routed nets
set handle [open $build_dir/spare_map.txt w]
puts $handle "# Spares that $eco_name uses, generated by eco/metal_stage.tcl"
puts $handle "# patch cell, spare, kind, x um, y um"
dict for {name spare} $bound {
    lassign [centre $spare] x y
    puts $handle [format "%s %s %s %s %s" $name [$spare getName] [[$spare getMaster] getName] [um $x] [um $y]]
}
foreach item $repeaters {
    lassign $item name net
    set spare [$block findInst $name]
    lassign [centre $spare] x y
    puts $handle [format "repeater:%s %s %s %s %s" $net $name [[$spare getMaster] getName] [um $x] [um $y]]
}
puts $handle "# taps: pin, net"
foreach item $taps {
    puts $handle "tap [lindex $item 0] [lindex $item 1]"
}
puts $handle "# nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $handle "routed $name"
}
close $handle

write_verilog $build_dir/9_eco.v
save_stage 9_eco

# Report timing and electrical figures of the patch nets
extract_for_timing $build_dir/9_eco_rc
report_stage_timing
set patch_pins {}
foreach spare [lsort -unique $used] {
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            lappend patch_pins [$spare getName]/[[$iterm getMTerm] getName]
        }
    }
}
foreach corner [corner_names] {
    report_checks -corner $corner -path_delay max -through [get_pins $patch_pins] -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout}
    report_checks -corner $corner -path_delay min -through [get_pins $patch_pins] -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
