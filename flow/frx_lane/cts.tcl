# Lane clock trees

set timing_corners {slow fast}
source [file join [file dirname [info script]] .. common.tcl]

open_stage 5_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Build both trees from their own pins
# IHP's fanout limit of 8 holds on clock nets too, so no cluster may be larger.
# The skew bound keeps the builder from spending skew on data paths, and
# leaves room under the 0.5 ns rxclk limit for routing and the SRAM pins.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.2
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew \
    -apply_ndr none
report_cts

# Take each SRAM's read clock from higher up its tree
# The read data leaves B_DOUT 5.5 to 5.7 ns after B_CLK at the slow corner,
# so B_CLK gets its own buffer beside the pin, fed from the tree net a few
# levels above its leaf. Its capture flops keep their leaves and so see the
# clock later. Only the B side moves, since A_CLK runs on rxclk.
set block [ord::get_db_block]
set memory_clock_master [[ord::get_db] findMaster $memory_clock_buffer]
foreach memory [instances_of RM_IHPSG13_2P_256x32*] {
    set pin [$memory findITerm B_CLK]
    set net [$pin getNet]
    for {set level 0} {$level < $memory_clock_levels} {incr level} {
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
repair_design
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
