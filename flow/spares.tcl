# Spare cell clusters

source [file join [file dirname [info script]] scan.tcl]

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

# Tie level of each input of a spare master, low, high or live
# A gate's inputs are held high where spare_high_kinds lists it, else low. A
# spare flop keeps the ties that spare_flop_ties names, and its other inputs
# are wired as any scan flop's.
proc spare_input_levels {master} {
    global spare_flop_ties spare_high_kinds
    set levels {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {![is_register_master [$master getName]]} {
            lappend levels $pin [expr {[$master getName] in $spare_high_kinds ? "high" : "low"}]
        } elseif {[dict exists $spare_flop_ties $pin]} {
            lappend levels $pin [dict get $spare_flop_ties $pin]
        } else {
            lappend levels $pin live
        }
    }
    return $levels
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

# Net that takes the spare flops' scan enable, unless a block names another
set spare_scan_net scan_en

# Write what the plan needs, run it and build the clusters it returns
proc place_spare_clusters {} {
    global spare_kinds spare_tie_master spare_tie_high_master spare_tie_fanout spare_plan_reach spare_reach
    global spare_prefix spare_cluster_registers spare_clusters_least spare_domain_registers scan_chains
    global macro_halo partition_masters build_dir flow_dir
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $units)}]

    # List one cluster's cells and count its tied inputs
    set template {}
    set inputs [dict create low 0 high 0 live 0]
    foreach {master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for the spares"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend template [list [spare_kind $master_name]_$index $master_name [$master getWidth]]
        }
        foreach {pin level} [spare_input_levels $master] {
            dict incr inputs $level $count
        }
    }
    set tie_masters [dict create low $spare_tie_master high $spare_tie_high_master]
    set tie_counts [dict create]
    dict for {level tie_master_name} $tie_masters {
        set count [expr {([dict get $inputs $level] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        dict set tie_counts $level $count
        set tie_master [$db findMaster $tie_master_name]
        for {set index 0} {$index < $count} {incr index} {
            lappend template [list [spare_kind $tie_master_name]_$index $tie_master_name [$tie_master getWidth]]
        }
    }
    puts "Spare cluster: [llength $template] cells, [dict get $inputs low] inputs held low on\
[dict get $tie_counts low] tie cells, [dict get $inputs high] held high on [dict get $tie_counts high],\
[dict get $inputs live] flop inputs on the clock and the chain"

    # Domains that a spare flop may join, those with a scan chain
    set domains [lsort -unique [lmap entry $scan_chains {lindex $entry 1}]]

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
            set domain "-"
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set root [clock_root $clock_pin]
                if {$root in $domains} {
                    set domain $root
                }
            }
            puts $channel "register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName] $domain"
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
        --capacity $spare_cluster_registers --least $spare_clusters_least \
        --domain-registers $spare_domain_registers >@ stdout 2>@ stderr

    # Create each cluster's cells where the plan put them
    set clusters {}
    set channel [open $plan_file]
    while {[gets $channel line] >= 0} {
        set words [split $line]
        if {[lindex $words 0] eq "cluster"} {
            lappend clusters [lindex $words 1]
            set cluster_domain([lindex $words 1]) [lindex $words 5]
            continue
        }
        lassign $words - cluster name master_name x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${spare_prefix}_c${cluster}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    close $channel

    # Tie each cluster's inputs through its own tie cells, and put its flop on
    # the clock and scan enable of its domain
    # The flop's SCD is left open for the scan stitching, which chains the
    # flop by its place as any other flop of the domain.
    global spare_scan_net
    set scan_enable [$block findNet $spare_scan_net]
    if {$scan_enable eq "NULL"} {
        error "no $spare_scan_net net for the spare flops"
    }
    set flop_domains [dict create]
    foreach cluster $clusters {
        set loads [dict create low {} high {}]
        foreach cell $template {
            set inst [$block findInst ${spare_prefix}_c${cluster}_[lindex $cell 0]]
            if {[string match sg13g2_tie* [lindex $cell 1]]} {
                continue
            }
            foreach {pin level} [spare_input_levels [$inst getMaster]] {
                set iterm [$inst findITerm $pin]
                if {$level ne "live"} {
                    dict lappend loads $level $iterm
                } elseif {$pin eq "CLK"} {
                    set clock_port [$block findBTerm $cluster_domain($cluster)]
                    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
                        error "cluster $cluster: no clock port $cluster_domain($cluster) for its flop"
                    }
                    $iterm connect [$clock_port getNet]
                    dict incr flop_domains $cluster_domain($cluster)
                } elseif {$pin eq "SCE"} {
                    $iterm connect $scan_enable
                } elseif {$pin ne "SCD"} {
                    error "spare flop [$inst getName] has input $pin, which is neither tied nor wired"
                }
            }
        }
        set net_index 0
        dict for {level tie_master_name} $tie_masters {
            set count [dict get $tie_counts $level]
            set level_loads [dict get $loads $level]
            if {$count == 0} {
                continue
            }
            set share [expr {([llength $level_loads] + $count - 1) / $count}]
            for {set index 0} {$index < $count} {incr index} {
                set tie [$block findInst ${spare_prefix}_c${cluster}_[spare_kind $tie_master_name]_$index]
                set net [odb::dbNet_create $block ${spare_prefix}_c${cluster}_tie_$net_index]
                incr net_index
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                foreach iterm [lrange $level_loads [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
            }
        }
    }
    puts "Spare flops by domain: [join [lmap {clock count} $flop_domains {list $clock $count}] {, }]"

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
    set roots [dict create]
    foreach inst $flops {
        $inst setDoNotTouch 1
        if {[clock_gated [$inst findITerm CLK]]} {
            error "spare flop [$inst getName] lies behind a clock gate"
        }
        set root [clock_root [$inst findITerm CLK]]
        dict incr roots [expr {$root eq "" ? "no clock" : $root}]
    }
    puts "Spare flops protected: [llength $flops], clocked from [join [lmap {clock count} $roots {list $clock $count}] {, }]"
}
