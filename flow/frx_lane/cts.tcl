# Lane clock trees

set timing_corners {slow fast}
source [file join [file dirname [info script]] .. common.tcl]

open_stage 5_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Set the tree builder's limits
# IHP's fanout limit of 8 holds on clock nets too, so no cluster may be larger.
# The skew bound keeps the builder from spending skew on data paths, and
# leaves room under the 0.5 ns rxclk limit for routing and the SRAM pins.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.2

# Take the read capture gates off the tree
# Each capture group's 64 flops lie along both SRAMs' pin rows, so its gated
# subtree is a level deeper than any other. Balanced with the rest, it would
# make the whole tree later and the port budgets with it. The gates are built
# on their own and hang from a net near the root instead.
set block [ord::get_db_block]
set capture_gates {}
set capture_nets {}
foreach inst [$block getInsts] {
    if {[string match $capture_gate_pattern [$inst getName]]} {
        lappend capture_gates $inst
        [$inst findITerm CLK] disconnect
        lappend capture_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
if {[llength $capture_gates] == 0} {
    error "no read capture gates match $capture_gate_pattern"
}
puts "Read capture gates off the tree: [llength $capture_gates]"

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew \
    -apply_ndr none
report_cts

# Build the capture subtrees
clock_tree_synthesis \
    -clk_nets $capture_nets \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew \
    -apply_ndr none
report_cts

# Hang the capture gates from the tree near the root
# The tap is found on the even SRAM's branch, counted in levels from the
# clock pin's net, and one buffer drives all eight gates.
set memory [$block findInst u_buffer_even.u_macro]
set branch [list [[$memory findITerm B_CLK] getNet]]
while {1} {
    set driver [[lindex $branch 0] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set branch [linsert $branch 0 [[[$driver getInst] findITerm A] getNet]]
}
if {$capture_clock_tap_level >= [llength $branch]} {
    error "the even SRAM's branch has [llength $branch] levels, fewer than the capture tap level $capture_clock_tap_level"
}
set tap_net [lindex $branch $capture_clock_tap_level]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $capture_clock_buffer] capture_clock]
set capture_clock_net [odb::dbNet_create $block capture_clock_net]
$capture_clock_net setSigType CLOCK
[$tap findITerm A] connect $tap_net
[$tap findITerm X] connect $capture_clock_net
set sum_x 0
set sum_y 0
foreach gate $capture_gates {
    [$gate findITerm CLK] connect $capture_clock_net
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
$tap setLocation [expr {$sum_x / [llength $capture_gates]}] [expr {$sum_y / [llength $capture_gates]}]
$tap setPlacementStatus PLACED
puts "Read capture gates hang from [$tap_net getName], level $capture_clock_tap_level of [llength $branch] on the even SRAM's branch"

# Take each SRAM's read clock from higher up its tree
# The read data leaves B_DOUT 5.5 to 5.7 ns after B_CLK at the slow corner,
# so B_CLK gets its own buffer beside the pin, fed from the tree net a few
# levels above its leaf. Its capture flops keep their leaves and so see the
# clock later. Only the B side moves, since A_CLK runs on rxclk.
set memory_clock_master [[ord::get_db] findMaster $memory_clock_buffer]
foreach memory [instances_of RM_IHPSG13_2P_256x32*] {
    set pin [$memory findITerm B_CLK]
    set net [$pin getNet]
    set levels [dict get $memory_clock_levels [$memory getName]]
    if {$levels == 0} {
        puts "SRAM [$memory getName]/B_CLK stays on its leaf [$net getName]"
        continue
    }
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getITerms]] > $clock_cluster_size} {
            break
        }
        set net $upper
    }
    set box [$pin getBBox]
    set buffer [odb::dbInst_create $block $memory_clock_master [$memory getName]_read_clock]
    set buffer_net [odb::dbNet_create $block [$memory getName]_read_clock_net]
    $buffer_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $pin connect $buffer_net
    $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth] / 2}] \
        [expr {[$box yMax] + [dbu $macro_halo]}]
    $buffer setPlacementStatus PLACED
    puts "SRAM [$memory getName]/B_CLK now from [$net getName], $level levels above its leaf"
}

# Protect the spare flops, now that the tree is built
source $flow_dir/spares.tcl
protect_spare_flops

# Time against the built tree
# Port budgets count from the mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_trees
report_stage_timing

# Repair setup first, then hold with margin into the SRAMs
[$block findNet scan_en] setDoNotTouch 1
repair_design

# Keep the scan enable trees of the receive flops as built
# Setup repair strings chains of inverters on them, which reach the rxclk
# flops late, so their nets take no more buffers. Their cells can still be
# sized.
set kept 0
set pending {}
foreach name {receive_scan_root_net_band receive_scan_root_net_pin} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no scan enable root net $name"
    }
    lappend pending $net
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr kept
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "Scan enable trees of the receive flops kept: $kept repeaters"
repair_timing -setup -setup_margin 0.1
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_trees
report_stage_timing

save_stage 6_cts
