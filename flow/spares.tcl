# Spare cell clusters

proc spare_kind {master_name} {
    regsub {^sg13g2_} $master_name {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

proc is_spare {inst} {
    return [string match "${::spare_prefix}_c*" [$inst getName]]
}

proc is_register_master {master_name} {
    return [regexp {^sg13g2_(s?df|dl)} $master_name]
}

proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && [is_register_master [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Write what the plan needs, run it and build the clusters it returns
proc place_spare_clusters {} {
    global spare_kinds spare_tie_master spare_tie_fanout spare_plan_reach spare_reach spare_prefix
    global spare_cluster_registers spare_clusters_least macro_halo partition_masters build_dir flow_dir
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $units)}]

    # List one cluster's cells and count its inputs
    set template {}
    set inputs 0
    foreach {master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for the spares"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend template [list [spare_kind $master_name]_$index $master_name [$master getWidth]]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs $count
            }
        }
    }
    set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set tie_master [$db findMaster $spare_tie_master]
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend template [list [spare_kind $spare_tie_master]_$index $spare_tie_master [$tie_master getWidth]]
    }
    puts "Spare cluster: [llength $template] cells, $inputs inputs on $tie_count tie cells"

    # Write rows, registers, placed cells and keep-outs
    set layout_file $build_dir/spare_layout.txt
    set plan_file $build_dir/spare_plan.txt
    set channel [open $layout_file w]
    set core [$block getCoreArea]
    puts $channel "dbu $units"
    puts $channel "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
    foreach row [$block getRows] {
        set site [$row getSite]
        lassign [$row getOrigin] x y
        puts $channel "row $x $y [$row getSiteCount] [$site getWidth] [$site getHeight] [$row getOrient]"
    }
    set lanes {}
    set registers 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            puts $channel "keepout [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
            if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
                lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            continue
        }
        puts $channel "placed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        if {[is_register_master [$master getName]]} {
            puts $channel "register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]"
            incr registers
        }
    }

    # Keep out of placement blockages
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $channel "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }

    # Keep the channels between neighbouring lanes clear
    set lanes [lsort -integer -index 0 $lanes]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        lassign [lindex $lanes [expr {$index - 1}]] - west_bottom west_edge west_top
        lassign [lindex $lanes $index] east_edge east_bottom - east_top
        puts $channel "keepout $west_edge [expr {min($west_bottom, $east_bottom) - $halo}] $east_edge [expr {max($west_top, $east_top) + $halo}]"
    }
    foreach cell $template {
        puts $channel "cell [join $cell]"
    }
    close $channel
    puts "Spare plan input: $registers registers, [llength $lanes] partitions"

    exec python3 $flow_dir/spare_plan.py $layout_file $plan_file --reach $spare_plan_reach --rule $spare_reach \
        --capacity $spare_cluster_registers --least $spare_clusters_least >@ stdout 2>@ stderr

    # Create each cluster's cells where the plan put them
    set clusters {}
    set channel [open $plan_file]
    while {[gets $channel line] >= 0} {
        set words [split $line]
        if {[lindex $words 0] eq "cluster"} {
            lappend clusters [lindex $words 1]
            continue
        }
        lassign $words - cluster name master_name x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${spare_prefix}_c${cluster}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    close $channel

    # Tie every input of a cluster low through the cluster's own tie cells
    foreach cluster $clusters {
        set loads {}
        foreach cell $template {
            set inst [$block findInst ${spare_prefix}_c${cluster}_[lindex $cell 0]]
            if {[string match sg13g2_tie* [lindex $cell 1]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        }
        set share [expr {([llength $loads] + $tie_count - 1) / $tie_count}]
        for {set index 0} {$index < $tie_count} {incr index} {
            set tie [$block findInst ${spare_prefix}_c${cluster}_[spare_kind $spare_tie_master]_$index]
            set net [odb::dbNet_create $block ${spare_prefix}_c${cluster}_tie_$index]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach iterm [lrange $loads [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
    }

    # Protect the gates and tie cells now, and the flops once the tree is built
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && ![is_register_master [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_connect
    puts "Spares: [llength $clusters] clusters of [llength $template] cells"
}

# Mark the spare flops dont_touch, which would have stopped the tree builder
proc protect_spare_flops {} {
    set flops [spare_flops]
    foreach inst $flops {
        $inst setDoNotTouch 1
    }
    puts "Spare flops protected: [llength $flops]"
}
