# Metal-only change on spare cells

set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/spares.tcl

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

# Level of the tie cell behind a pin, with the tie's cluster
proc tie_of {iterm} {
    global tie_levels
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        set driver [$other getInst]
        set master [[$driver getMaster] getName]
        if {[$other isOutputSignal] && [dict exists $tie_levels $master]} {
            return [list [dict get $tie_levels $master] [cluster_of [$driver getName]]]
        }
    }
    return ""
}

# Gather the pool
# A spare is unused while each tied input sits on a tie cell of its own
# cluster at the level that the flow gave it. A spare flop's CLK, SCE and SCD
# are live from the base on, so they are not looked at.
set pool_prefix $spare_prefix
set tie_levels [dict create $spare_tie_master low $spare_tie_high_master high]
proc cluster_of {name} {
    global pool_prefix
    if {![regexp "^${pool_prefix}_(c\[0-9\]+)_" $name -> cluster]} {
        return ""
    }
    return $cluster
}

proc unused {inst} {
    set cluster [cluster_of [$inst getName]]
    foreach {pin level} [spare_input_levels [$inst getMaster]] {
        if {$level eq "live"} {
            continue
        }
        if {[tie_of [$inst findITerm $pin]] ne [list $level $cluster]} {
            return 0
        }
    }
    return 1
}

set pool {}
set spare_clocks [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match ${pool_prefix}_* $name] || [dict exists $tie_levels $master_name] || ![unused $inst]} {
        continue
    }
    lappend pool $inst
    if {[is_register_master $master_name]} {
        dict set spare_clocks $inst [clock_root [$inst findITerm CLK]]
    }
}
set pool [lsort -command compare_names $pool]
set pool_kinds [dict create]
foreach inst $pool {
    dict incr pool_kinds [[$inst getMaster] getName]
}
puts "Unused spares in the pool: [llength $pool] ([join [lmap {kind count} $pool_kinds {list $kind $count}] {, }])"

# Take the unused spare of a kind nearest to a point
# With a limit and a goal, take the one within the limit nearest the goal.
# With a clock, take only a flop on that clock's tree.
set used {}
proc take {kinds point {limit ""} {goal ""} {clock ""}} {
    global pool used spare_clocks
    set best ""
    foreach inst $pool {
        if {[lsearch -exact $used $inst] >= 0 || [lsearch -exact $kinds [[$inst getMaster] getName]] < 0} {
            continue
        }
        if {$clock ne "" && (![dict exists $spare_clocks $inst] || [dict get $spare_clocks $inst] ne $clock)} {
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

# Free the named inputs of a spare for rewiring
# Its dont_touch and that of the tie nets that it leaves are lifted. Inputs
# that the patch does not name stay on their ties, where a substitute kind
# needs them.
set tie_nets {}
set lifted [dict create]
proc free_spare {inst pins} {
    global tie_nets lifted
    $inst setDoNotTouch 0
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "[$inst getName] has no input $pin"
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
            lappend tie_nets $net
            $iterm disconnect
        }
        dict lappend lifted $inst $pin
    }
}

# Name of a patch net, or the net that a spare's output already drives
set aliases [dict create]
proc patch_net {name} {
    global block aliases
    if {[dict exists $aliases $name]} {
        return [dict get $aliases $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Tie net of a spare's own cluster at a level, with room for one more input
proc cluster_tie {inst level} {
    global block tie_levels max_fanout
    set cluster [cluster_of [$inst getName]]
    foreach net [$block getNets] {
        if {![string match "${::pool_prefix}_${cluster}_tie_*" [$net getName]] || [fanout $net] >= $max_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [dict exists $tie_levels $master] && [dict get $tie_levels $master] eq $level} {
                return $net
            }
        }
    }
    error "cluster $cluster has no tie-$level net with room for [$inst getName]"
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

# Bind each new register to the nearest unused spare flop on its clock
# The spare is already a sink of that clock's tree and a member of its scan
# chain, so its CLK, SCD and SCE stay, and its Q keeps the chain's net.
set bound [dict create]
set connections [dict create]
set registers {}
set chain_loads [dict create]
foreach entry $patch_registers {
    lassign $entry name master pins
    set twin [scan_twin $master]
    set clock [lindex [dict get $pins CLK] 1]
    set spare [take [list $twin] [dict get $anchors $name] "" "" $clock]
    if {$spare eq ""} {
        error "no unused $twin on the $clock tree is left for register $name"
    }
    set output [$spare findITerm Q]
    if {[$output getNet] ne "NULL"} {
        dict set aliases [lindex [dict get $pins Q] 1] [$output getNet]
        dict set chain_loads $spare [lmap iterm [[$output getNet] getITerms] {$iterm getInst}]
    }
    dict set bound $name $spare
    dict set connections $name $pins
    lappend registers $name
}

# A gate can also take a spare of a kind that computes the same with joined
# inputs or with an input left on its tie (a nand2 with B on tie-high as an
# inverter), so that more of a cone fits in one cluster. A form is kept only
# where the base ties the left input at the level it needs.
set substitute_forms {
    sg13g2_inv_1 {
        {sg13g2_nand2_1 {A A Y Y} {B high}}
        {sg13g2_o21ai_1 {A1 A A2 A Y Y} {B1 high}}
        {sg13g2_nor2_1 {A A B A Y Y} {}}
        {sg13g2_nand2_1 {A A B A Y Y} {}}
    }
    sg13g2_nor2_1 {
        {sg13g2_o21ai_1 {A1 A A2 B Y Y} {B1 high}}
        {sg13g2_a21oi_1 {A1 A A2 A B1 B Y Y} {}}
    }
    sg13g2_nand2_1 {
        {sg13g2_o21ai_1 {A1 A A2 A B1 B Y Y} {}}
    }
}
set substitutes [dict create]
dict for {master forms} $substitute_forms {
    foreach form $forms {
        lassign $form kind pins tied
        set master_object [$db findMaster $kind]
        if {![dict exists $pool_kinds $kind] || $master_object eq "NULL"} {
            continue
        }
        set levels [spare_input_levels $master_object]
        set fits 1
        dict for {pin level} $tied {
            if {![dict exists $levels $pin] || [dict get $levels $pin] ne $level} {
                set fits 0
            }
        }
        if {$fits && ![dict exists $substitutes $master $kind]} {
            dict set substitutes $master $kind $pins
        }
    }
}

# Index the patch nets by driver and loads
# A changed register input counts as a load at its register.
set patch_gates [dict create]
set net_driver [dict create]
set net_loads [dict create]
foreach entry $patch_cells {
    dict set patch_gates [lindex $entry 0] $entry
}
foreach entry [concat $patch_registers $patch_cells] {
    lassign $entry name master pins
    set master_object [$db findMaster $master]
    dict for {pin reference} $pins {
        if {[lindex $reference 0] ne "net"} {
            continue
        }
        if {[[$master_object findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set net_driver [lindex $reference 1] $name
        } else {
            dict lappend net_loads [lindex $reference 1] $name
        }
    }
}
foreach entry $patch_rewired {
    lassign $entry name pin reference
    if {[lindex $reference 0] eq "net"} {
        dict lappend net_loads [lindex $reference 1] $name
    }
}

proc gate_loads {name} {
    global patch_gates net_loads
    set loads {}
    dict for {pin reference} [lindex [dict get $patch_gates $name] 2] {
        if {[lindex $reference 0] eq "net" && [dict exists $net_loads [lindex $reference 1]]} {
            lappend loads {*}[dict get $net_loads [lindex $reference 1]]
        }
    }
    return [lsort -unique $loads]
}

# Order the gates from the registers back to the layout nets
# Each level holds the gates that feed the level before it, so every gate
# comes after one of its loads and the gates that read layout nets come last.
set gate_order {}
set targets [concat [lmap entry $patch_registers {lindex $entry 0}] [lmap entry $patch_rewired {lindex $entry 0}]]
while {[llength $targets]} {
    set level {}
    foreach name [dict keys $patch_gates] {
        if {[lsearch -exact $gate_order $name] >= 0} {
            continue
        }
        foreach load [gate_loads $name] {
            if {[lsearch -exact $targets $load] >= 0} {
                lappend level $name
                break
            }
        }
    }
    lappend gate_order {*}$level
    set targets $level
}
foreach name [dict keys $patch_gates] {
    if {[lsearch -exact $gate_order $name] < 0} {
        lappend gate_order $name
    }
}

# Points that a gate's spare must reach
# These are its bound loads, a changed register that it feeds, its bound
# drivers, and the pins of the layout nets that it reads. A net carried in
# several copies counts at its nearest copy with room under the fanout limit,
# as the tap takes it.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc gate_terms {name} {
    global patch_gates net_driver bound block max_fanout
    set terms {}
    foreach load [gate_loads $name] {
        if {[dict exists $bound $load]} {
            lappend terms [list [centre [dict get $bound $load]]]
        } elseif {![dict exists $patch_gates $load]} {
            lappend terms [list [place_of $load]]
        }
    }
    dict for {pin reference} [lindex [dict get $patch_gates $name] 2] {
        set kind [lindex $reference 0]
        if {$kind eq "net" && [dict exists $net_driver [lindex $reference 1]]} {
            set driver [dict get $net_driver [lindex $reference 1]]
            if {$driver ne $name && [dict exists $bound $driver]} {
                lappend terms [list [centre [dict get $bound $driver]]]
            }
        } elseif {$kind eq "layout" || $kind eq "old"} {
            set points {}
            foreach net_name [lrange $reference 1 end] {
                set net [$block findNet $net_name]
                if {$net ne "NULL" && ($kind eq "old" || [fanout $net] < $max_fanout)} {
                    lappend points {*}[net_points $net]
                }
            }
            if {[llength $points]} {
                lappend terms $points
            }
        }
    }
    return $terms
}

proc new_wire {point terms} {
    set total 0
    foreach points $terms {
        set least ""
        foreach other $points {
            set gap [distance $point $other]
            if {$least eq "" || $gap < $least} {
                set least $gap
            }
        }
        incr total $least
    }
    return $total
}

# Take the spare of a gate
# The gate stays in the cluster of a bound load while one of its kinds is
# left there, and otherwise goes to the cluster that needs the least new
# wire. In that cluster its own kind goes before the substitutes.
proc take_gate {kinds terms homes} {
    global pool used
    set candidates {}
    set beside {}
    foreach inst $pool {
        set kind [[$inst getMaster] getName]
        if {[lsearch -exact $used $inst] >= 0 || [lsearch -exact $kinds $kind] < 0} {
            continue
        }
        set cluster [cluster_of [$inst getName]]
        if {$cluster eq ""} {
            set cluster [$inst getName]
        }
        set candidate [list $inst $cluster $kind [new_wire [centre $inst] $terms]]
        lappend candidates $candidate
        if {[lsearch -exact $homes $cluster] >= 0} {
            lappend beside $candidate
        }
    }
    if {[llength $beside]} {
        set candidates $beside
    }
    if {![llength $candidates]} {
        return ""
    }
    set candidates [lsort -integer -index 3 $candidates]
    set cluster [lindex $candidates 0 1]
    foreach kind $kinds {
        foreach candidate $candidates {
            if {[lindex $candidate 1] eq $cluster && [lindex $candidate 2] eq $kind} {
                lappend used [lindex $candidate 0]
                return [list [lindex $candidate 0] [llength $beside] [lindex $candidate 3]]
            }
        }
    }
}

# Bind the gates in that order
foreach name $gate_order {
    lassign [dict get $patch_gates $name] name master pins
    set kinds [list $master]
    if {[dict exists $substitutes $master]} {
        lappend kinds {*}[dict keys [dict get $substitutes $master]]
    }
    set homes {}
    foreach load [gate_loads $name] {
        if {[dict exists $bound $load]} {
            lappend homes [cluster_of [[dict get $bound $load] getName]]
        }
    }
    set terms [gate_terms $name]
    if {![llength $terms]} {
        set terms [list [list [dict get $anchors $name]]]
    }
    lassign [take_gate $kinds $terms $homes] spare beside wire
    if {$spare eq ""} {
        error "no unused $master or equivalent is left for patch cell $name"
    }
    puts [format "Gate %s takes %s in the cluster %s (%s um of new wire to its loads and inputs)" $name \
        [$spare getName] [expr {$beside ? "of its load" : "with the least new wire"}] [um $wire]]
    set kind [[$spare getMaster] getName]
    if {$kind ne $master} {
        set mapped {}
        dict for {spare_pin patch_pin} [dict get $substitutes $master $kind] {
            dict set mapped $spare_pin [dict get $pins $patch_pin]
        }
        set pins $mapped
        puts "Patch cell $name ($master) takes a $kind ([join [dict keys $pins] {, }] wired)"
    }
    dict set bound $name $spare
    dict set connections $name $pins
}

# Count the patch nets that leave their driver's cluster
set crossings {}
dict for {net driver} $net_driver {
    if {![dict exists $bound $driver] || ![dict exists $net_loads $net]} {
        continue
    }
    set home [cluster_of [[dict get $bound $driver] getName]]
    foreach load [dict get $net_loads $net] {
        if {[dict exists $bound $load] && [cluster_of [[dict get $bound $load] getName]] ne $home} {
            lappend crossings $net
            break
        }
    }
}
puts "Patch nets between clusters: [llength $crossings][expr {[llength $crossings] ? " ([join $crossings {, }])" : ""}]"

# Lift the inputs that the patch wires from their ties
# A clock pin is checked against the spare's tree, and a tie-high reset is
# left on the cluster's tie.
dict for {name spare} $bound {
    puts [format "Bound %s to %s (%s), %s um from its anchor" $name [$spare getName] [[$spare getMaster] getName] \
        [um [distance [centre $spare] [dict get $anchors $name]]]]
    set pins {}
    dict for {pin reference} [dict get $connections $name] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$spare getName] has no pin $pin for $name"
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        switch [lindex $reference 0] {
            clock {
                if {[clock_root $iterm] ne [lindex $reference 1]} {
                    error "[$spare getName]/$pin is not on the [lindex $reference 1] tree"
                }
            }
            tie {
                if {[lindex [tie_of $iterm] 0] ne [lindex $reference 1]} {
                    lappend pins $pin
                }
            }
            default {
                lappend pins $pin
            }
        }
    }
    free_spare $spare $pins
}

# Move the changed register inputs off their old nets
set old_nets [dict create]
foreach entry $patch_rewired {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [lindex $reference 1]]
    puts "Rewired $name/$pin to [[$iterm getNet] getName]"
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
                set net [patch_net [lindex $reference 1]]
                if {[$iterm getNet] ne $net} {
                    $iterm connect $net
                }
            }
            old {
                $iterm connect [dict get $old_nets [lindex $reference 1]]
            }
            layout {
                set net [tap [lrange $reference 1 end] $point "$name/$pin"]
                $iterm connect $net
                lappend taps [list [$spare getName]/$pin [$net getName]]
            }
            tie {
                if {[$iterm getNet] eq "NULL"} {
                    set net [cluster_tie $spare [lindex $reference 1]]
                    $net setDoNotTouch 0
                    $iterm connect $net
                    lappend tie_nets $net
                    lappend taps [list [$spare getName]/$pin [$net getName]]
                }
            }
            clock {
            }
            default {
                error "patch cell $name/$pin has a reference of unknown kind: $reference"
            }
        }
    }
}

# Report each new register's clock leaf and chain
foreach name $registers {
    set spare [dict get $bound $name]
    set leaf [[$spare findITerm CLK] getNet]
    set chain {}
    foreach inst [expr {[dict exists $chain_loads $spare] ? [dict get $chain_loads $spare] : {}}] {
        if {$inst ne $spare} {
            lappend chain [$inst getName]
        }
    }
    puts [format "Register %s on spare flop %s: clock leaf %s (%d sinks), reset from %s, chain on to %s" $name \
        [$spare getName] [$leaf getName] [fanout $leaf] [[[$spare findITerm RESET_B] getNet] getName] \
        [expr {[llength $chain] ? [join $chain {, }] : "a scan output"}]]
}

# Carry long nets through spare repeater stages
# Each stage takes an unused repeater within reach of the last point and
# nearest the load. The drive-4 buffer is taken where one lies within reach,
# and an inverting stage (the inverter or its substitutes) otherwise. An even
# count of inverting stages keeps the polarity.
set buffer_kinds [lsearch -all -inline -glob [dict keys $pool_kinds] sg13g2_buf_*]
set inverting_forms [dict create]
if {[dict exists $pool_kinds sg13g2_inv_1]} {
    dict set inverting_forms sg13g2_inv_1 {A}
}
if {[dict exists $substitutes sg13g2_inv_1]} {
    dict for {kind pins} [dict get $substitutes sg13g2_inv_1] {
        set inputs {}
        foreach {pin patch_pin} $pins {
            if {$patch_pin eq "A"} {
                lappend inputs $pin
            }
        }
        dict set inverting_forms $kind $inputs
    }
}
set repeaters {}
set carries 0
set longest_stages 32

# Take the stage nearest the target among kinds within reach of a point
proc next_stage {kinds point target} {
    global stage_reach
    set best ""
    foreach kind $kinds {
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
    return $best
}

proc carry {net target_inst} {
    global stage_reach buffer_kinds inverting_forms repeaters eco_name block carries longest_stages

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
    set inverting 0
    set point $start
    while {[distance $point $target] > $stage_reach || $inverting % 2} {
        set remaining [distance $point $target]
        set best ""
        if {$remaining > $stage_reach} {
            set best [next_stage $buffer_kinds $point $target]
            if {$best ne "" && [lindex $best 1] >= $remaining} {
                release [lindex $best 0]
                set best ""
            }
        }
        if {$best eq ""} {
            set best [next_stage [dict keys $inverting_forms] $point $target]
        }
        if {$best eq "" || ([lindex $best 1] >= $remaining && $remaining > $stage_reach) || [llength $stages] >= $longest_stages} {
            error [format "no unused repeater spare within %s um of %s on the way from %s to %s" [um $stage_reach] \
                [list [um [lindex $point 0]] [um [lindex $point 1]]] [$net getName] [$target_inst getName]]
        }
        set spare [lindex $best 0]
        lappend stages $spare
        if {[lsearch -exact $buffer_kinds [[$spare getMaster] getName]] < 0} {
            incr inverting
        }
        set point [centre $spare]
    }

    # Wire the stages in
    foreach load $loads {
        $load disconnect
    }
    set from $net
    set index 0
    foreach spare $stages {
        set kind [[$spare getMaster] getName]
        set pins [expr {[dict exists $inverting_forms $kind] ? [dict get $inverting_forms $kind] : {A}}]
        free_spare $spare $pins
        foreach pin $pins {
            [$spare findITerm $pin] connect $from
        }
        set from [odb::dbNet_create $block ${eco_name}_carry_${carries}_$index]
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $from
            }
        }
        lappend repeaters [list [$spare getName] [$net getName]]
        incr index
    }
    foreach load $loads {
        $load connect $from
    }
    incr carries
    puts [format "Carried %s to %s through %d stages (%d inverting): %s" [$net getName] [$target_inst getName] \
        [llength $stages] $inverting [join [lmap spare $stages {$spare getName}] ", "]]
}

proc release {spare} {
    global used
    set index [lsearch -exact $used $spare]
    set used [lreplace $used $index $index]
}

# Check every net that the change wired for a load beyond reach
# A spare flop's clock, scan pins and chain load belong to the base and are
# left alone.
foreach spare [lsort -unique $used] {
    set wired [expr {[dict exists $lifted $spare] ? [dict get $lifted $spare] : {}}]
    set base_loads [expr {[dict exists $chain_loads $spare] ? [dict get $chain_loads $spare] : {}}]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {[lsearch -exact $wired [[$iterm getMTerm] getName]] >= 0 && [tie_of $iterm] eq ""} {
                carry $net $spare
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [lsort -unique [lmap other [$net getITerms] {$other getInst}]] {
                if {$load ne $spare && [lsearch -exact $base_loads $load] < 0} {
                    carry $net $load
                }
            }
        }
    }
}

# Check the fanout of every net that a used spare drives
foreach spare [lsort -unique $used] {
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [fanout [$iterm getNet]] > $max_fanout} {
            error "[$spare getName] drives [fanout [$iterm getNet]] loads on [[$iterm getNet] getName], above the limit of $max_fanout"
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
# These are the nets on the pins that the change wired and on the outputs of
# the used spares, never a spare flop's clock leaf or scan enable.
set touched [dict create]
foreach spare [lsort -unique $used] {
    set wired [expr {[dict exists $lifted $spare] ? [dict get $lifted $spare] : {}}]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal] || [lsearch -exact $wired [[$iterm getMTerm] getName]] >= 0} {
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
puts $handle "# patch cell, spare, kind, x um, y um, inputs taken off their ties"
dict for {name spare} $bound {
    lassign [centre $spare] x y
    puts $handle [format "%s %s %s %s %s %s" $name [$spare getName] [[$spare getMaster] getName] [um $x] [um $y] \
        [join [dict get $lifted $spare] ,]]
}
foreach item $repeaters {
    lassign $item name net
    set spare [$block findInst $name]
    lassign [centre $spare] x y
    puts $handle [format "repeater:%s %s %s %s %s %s" $net $name [[$spare getMaster] getName] [um $x] [um $y] \
        [join [dict get $lifted $spare] ,]]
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
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && ([$iterm isOutputSignal] || [lsearch -exact [dict get $lifted $spare] $pin] >= 0)} {
            lappend patch_pins [$spare getName]/$pin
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
