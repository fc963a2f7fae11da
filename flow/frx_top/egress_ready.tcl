# Buffer tree of egress_ready

# Replace the tree that synthesis gave egress_ready with one of its own. The
# pin selects between finished next states at about 150 egress flops in the
# northeast corner, and it has 2.87 ns inside the top at 150 MHz. The
# inverter chains from synthesis spent about 1 ns of that, and each of its
# leaves now drives only loads that lie near each other. No driver of the
# tree takes more than the kit's fanout limit of 8.
set ready_leaf_size   8
set ready_root_cell   sg13g2_buf_16
set ready_branch_cell sg13g2_buf_8
set ready_buffer_cell sg13g2_buf_4
set ready_invert_cell sg13g2_inv_4

set block [ord::get_db_block]
set ready_net [$block findNet egress_ready]
if {$ready_net eq "NULL"} {
    error "no egress_ready net"
}

# Collect the pins that the port reaches through buffers and inverters
set ready_loads {}
set ready_old_cells {}
set ready_old_nets {}
set pending [list [list $ready_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            lappend ready_old_cells $inst
            lappend ready_old_nets $output
            lappend pending [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        } else {
            lappend ready_loads [list $iterm $inverted]
        }
    }
}
if {[llength $ready_loads] < 100} {
    error "egress_ready reaches only [llength $ready_loads] pins, expected about 150"
}
puts "egress_ready: [llength $ready_loads] pins behind [llength $ready_old_cells] buffers and inverters"

# Split a list of loads at the middle of its wider side until each part is small
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[[lindex $load 0] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set keyed {}
    foreach load $loads {
        lappend keyed [list [lindex [[[lindex $load 0] getInst] getLocation] $axis] $load]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                [split_loads [lrange $sorted $half end] $size]]
}

# Remove the old tree
foreach inst $ready_old_cells {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $ready_old_nets] {
    odb::dbNet_destroy $net
}

# Place the root buffer at the pin
set pin_box [[lindex [$ready_net getBTerms] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $ready_root_cell] egress_ready_root]
set trunk [odb::dbNet_create $block egress_ready_trunk]
[$root findITerm A] connect $ready_net
[$root findITerm X] connect $trunk
$root setLocation [$pin_box xMin] [$pin_box yMin]
$root setPlacementStatus PLACED

# Give each group of nearby loads a leaf of its own polarity
set leaf_index 0
foreach polarity {0 1} cell [list $ready_buffer_cell $ready_invert_cell] output {X Y} {
    set loads {}
    foreach load $ready_loads {
        if {[lindex $load 1] == $polarity} {
            lappend loads $load
        }
    }
    if {![llength $loads]} {
        continue
    }
    foreach group [split_loads $loads $ready_leaf_size] {
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $cell] egress_ready_leaf_$leaf_index]
        set leaf_net [odb::dbNet_create $block egress_ready_leaf_net_$leaf_index]
        [$leaf findITerm A] connect $trunk
        [$leaf findITerm $output] connect $leaf_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set iterm [lindex $load 0]
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        set_dont_touch [get_nets egress_ready_leaf_net_$leaf_index]
        incr leaf_index
    }
}

# Hang the leaves on branches near them, so that the root drives 8 at most
set leaf_inputs {}
foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
        lappend leaf_inputs [list $iterm 0]
    }
}
set branch_index 0
foreach group [split_loads $leaf_inputs $ready_leaf_size] {
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster $ready_branch_cell] egress_ready_branch_$branch_index]
    set branch_net [odb::dbNet_create $block egress_ready_branch_net_$branch_index]
    [$branch findITerm A] connect $trunk
    [$branch findITerm X] connect $branch_net
    set sum_x 0
    set sum_y 0
    foreach leaf_input $group {
        set iterm [lindex $leaf_input 0]
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $branch_net
    }
    $branch setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $branch setPlacementStatus PLACED
    set_dont_touch [get_nets egress_ready_branch_net_$branch_index]
    incr branch_index
}
if {$branch_index > $ready_leaf_size} {
    error "egress_ready: $branch_index branches, more than the root may drive"
}
set_dont_touch [get_nets egress_ready_trunk]
puts "egress_ready: root $ready_root_cell, $branch_index branches and $leaf_index leaves of at most $ready_leaf_size pins"

# Report the port's paths on the new tree
estimate_parasitics -placement
report_checks -from [get_ports egress_ready] -group_path_count 5 -endpoint_path_count 1 -format end
