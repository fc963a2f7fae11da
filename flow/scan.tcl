# Scan replacement and stitching

# Reset synchronizer flops, found by the first stage loading a constant one
proc reset_sync_prefixes {} {
    set prefixes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} {
            continue
        }
        set data [$inst findITerm D]
        if {$data ne "NULL" && [constant_one [$data getNet]]} {
            lappend prefixes $prefix
        }
    }
    return [lsort -unique $prefixes]
}

proc constant_one {net} {
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tiehi* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc is_reset_sync {name prefixes} {
    foreach prefix $prefixes {
        if {[string match "$prefix.stage*" $name]} {
            return 1
        }
    }
    return 0
}

proc is_first_stage {name} {
    return [regexp {\.stage1(\[[0-9]+\])?(\$.*)?$} $name]
}

# Swap each plain flop for its scan twin, keeping the name and every net
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "no scan_en net"
    }
    set prefixes [reset_sync_prefixes]
    puts "Reset synchronizers kept out of scan: [join $prefixes {, }]"
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        if {[is_reset_sync $name $prefixes]} {
            incr kept
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan_inst setLocation {*}$location
            $scan_inst setOrient $orient
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "Scan flops: $swapped swapped, $kept kept plain"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Whether a clock pin lies behind a clock gate
proc clock_gated {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            return 1
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Scan flops of one clock port, for chains
proc scan_flops_of {clock} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL"} {
            continue
        }
        if {[clock_root [$inst findITerm CLK]] eq $clock} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order flops in a serpentine over horizontal bands, so each link is short
proc order_by_location {flops band} {
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Move a synchronizer's first stage away from the end of the chain
proc keep_first_stage_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_first_stage [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "every flop of the chain is a synchronizer's first stage"
    }
    if {$index != $last} {
        set flop [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $flop
    }
    return $chain
}

# Move spare flops off both ends of a chain
# The routing stage buffers the scan ports, and a spare flop is dont_touch
# by then, so it can't have its output net split for that buffer.
proc keep_spares_off_ends {chain} {
    if {![info exists ::spare_prefix]} {
        return $chain
    }
    set spare [lmap inst $chain {string match "${::spare_prefix}_c*" [$inst getName]}]
    set first [lsearch -exact $spare 0]
    set last [lsearch -exact -all $spare 0]
    set last [lindex $last end]
    if {$first < 0 || $first == $last} {
        error "a chain needs two flops other than spares to hold its spares off its ends"
    }
    set leading [lrange $chain 0 [expr {$first - 1}]]
    set trailing [lrange $chain [expr {$last + 1}] end]
    set middle [lrange $chain $first $last]
    return [concat [lrange $middle 0 0] $leading [lrange $middle 1 end-1] $trailing [lrange $middle end end]]
}

# Wire one chain from a scan input port through the flops to a scan output port
proc stitch_chain {chain scan_in scan_out} {
    set block [ord::get_db_block]
    set chain [keep_spares_off_ends $chain]
    set previous [$block findNet $scan_in]
    if {$previous eq "NULL"} {
        error "no net on port $scan_in"
    }
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # Drive the output port from the last flop in place of its constant
    set out_bterm [$block findBTerm $scan_out]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_unloaded_constant $old_net
    }
    $out_bterm connect $previous
    puts "Chain $scan_in to $scan_out: [llength $chain] flops, last [[lindex $chain end] getName]"
}

# Remove a net that no longer has a load, with the tie cell or buffers that drove only it
proc remove_unloaded_constant {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set next "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set next [[$driver findITerm A] getNet]
            } elseif {![string match sg13g2_tie* $master]} {
                return
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}
