# Spare cell clusters

# Flops and latches, scan flops among them, by master name
# Clock gate cells hold a latch too, but they are left out because they
# gate a clock and hold no state of the design.
proc is_register {master} {
    return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Group the level's spares by cluster, from names such as lane_spare_c03_nand2_1,
# and return the clusters with the names that fit no cluster
proc spare_clusters {block prefix} {
    set clusters [dict create]
    set strays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${prefix}_* $name]} {
            continue
        }
        if {[regexp "^${prefix}_c(\[0-9\]+)_\[a-z0-9\]+_\[0-9\]+\$" $name -> number]} {
            dict lappend clusters c$number $inst
        } else {
            lappend strays $name
        }
    }
    return [list $clusters $strays]
}

proc cluster_of {inst prefix} {
    if {[regexp "^${prefix}_c(\[0-9\]+)_" [$inst getName] -> number]} {
        return c$number
    }
    return ""
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Tie level of each input of a spare master, low, high or live
# A gate's inputs are held high where high_kinds lists its master, else low.
# A flop keeps the ties that flop_ties names, as {D low RESET_B high}, and
# its other inputs are live on the clock tree, scan enable and chain.
proc spare_input_levels {master flop_ties high_kinds} {
    set levels {}
    foreach pin [input_pins $master] {
        if {![is_register $master]} {
            lappend levels $pin [expr {[$master getName] in $high_kinds ? "high" : "low"}]
        } elseif {[dict exists $flop_ties $pin]} {
            lappend levels $pin [dict get $flop_ties $pin]
        } else {
            lappend levels $pin live
        }
    }
    return $levels
}

# Tied inputs of a cluster's mix and the tie cells they need, as a dict of
# level to {inputs cells}
proc ties_needed {kinds fanout flop_ties high_kinds} {
    set needed [dict create low {0 0} high {0 0}]
    set inputs [dict create low 0 high 0]
    foreach {master_name count} $kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is in no LEF"
        }
        foreach {pin level} [spare_input_levels $master $flop_ties $high_kinds] {
            if {$level ne "live"} {
                dict incr inputs $level $count
            }
        }
    }
    dict for {level count} $inputs {
        dict set needed $level [list $count [expr {($count + $fanout - 1) / $fanout}]]
    }
    return $needed
}

# Whether every load behind a net, through buffers and inverters, is a scan
# input or a scan output port
proc scan_only_loads {net} {
    set seen [list $net]
    set nets [list $net]
    set loads 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            incr loads
            if {![string match scan_out* [$bterm getName]]} {
                return 0
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                continue
            }
            if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                return 0
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $seen [$output getNet]] < 0} {
                    lappend seen [$output getNet]
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 1
}

# A spare is taken into use once its output reaches a load
# A flop's output feeds its chain from the base on, so only a load beyond
# the chain counts for a flop.
proc spare_used {inst} {
    set flop [is_register [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            continue
        }
        if {!$flop || ![scan_only_loads $net]} {
            return 1
        }
    }
    return 0
}

# What a cluster lacks or holds beyond the plan, empty for a complete cluster
# tie_masters and ties give each tie level's master and the cells it needs.
proc cluster_faults {insts kinds tie_masters ties} {
    set held [dict create]
    foreach inst $insts {
        dict incr held [[$inst getMaster] getName]
    }
    set faults {}
    foreach {master_name count} $kinds {
        set found [expr {[dict exists $held $master_name] ? [dict get $held $master_name] : 0}]
        if {$found != $count} {
            lappend faults "$found of $count $master_name"
        }
        dict unset held $master_name
    }
    dict for {level tie_master} $tie_masters {
        set least [lindex [dict get $ties $level] 1]
        set found [expr {[dict exists $held $tie_master] ? [dict get $held $tie_master] : 0}]
        if {$found < $least} {
            lappend faults "$found of $least $tie_master"
        }
        dict unset held $tie_master
    }
    dict for {master_name count} $held {
        lappend faults "$count $master_name beyond the plan"
    }
    return $faults
}

# A cluster lies at the middle of its cells' bounding box, given here along
# both diagonals, where a Manhattan distance is the larger of two differences
proc cluster_span {insts} {
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set boxes [lmap inst $insts {$inst getBBox}]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0 / $scale}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0 / $scale}]
    return [list [expr {$x + $y}] [expr {$x + $y}] [expr {$x - $y}] [expr {$x - $y}]]
}

# Farthest register from the clusters, each register taken to its nearest
# cluster; registers are {name x y}
proc worst_reach {registers spans} {
    set worst -1.0
    set worst_name ""
    foreach register $registers {
        lassign $register name x y
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        set nearest 1e12
        foreach span $spans {
            lassign $span sum_min sum_max difference_min difference_max
            set far [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
            if {$far < $nearest} {
                set nearest $far
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
    }
    return [list $worst $worst_name]
}

# Registers of the level that are not spares, as {name x y}
proc level_registers {block prefix} {
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![is_register $master] || [string match ${prefix}_* [$inst getName]]} {
            continue
        }
        lappend registers [concat [list [$inst getName]] [centre $inst]]
    }
    return $registers
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_loads {net driver} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            incr loads
        }
    }
    return $loads
}

# Source of one spare input: tie_low or tie_high (a tie cell of the spare's
# own cluster, by the masters of tie_masters), foreign_tie (another tie cell),
# floating (no net or no driver) or functional
proc spare_input_source {inst pin prefix tie_masters} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return floating
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                return functional
            }
        }
        return floating
    }
    set master_name [[$driver getMaster] getName]
    if {[cluster_of $driver $prefix] eq [cluster_of $inst $prefix]} {
        dict for {level tie_master} $tie_masters {
            if {$master_name eq $tie_master} {
                return tie_$level
            }
        }
    }
    if {[regexp {^sg13g2_tie(lo|hi)} $master_name]} {
        return foreign_tie
    }
    return functional
}

# Output functions of the given masters, from the kit's Liberty
proc liberty_functions {liberty masters} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set functions [dict create]
    foreach master_name $masters {
        if {![regexp -indices "cell\\s*\\(\\s*\"?$master_name\"?\\s*\\)" $text where]} {
            error "$master_name is not in $liberty"
        }
        if {![regexp -start [lindex $where 1] {function\s*:\s*"([^"]*)"} $text -> function]} {
            error "$master_name has no function in $liberty"
        }
        dict set functions $master_name $function
    }
    return $functions
}

# Value of a Liberty function for a dict of pin values
proc liberty_value {function values} {
    set tcl_expression [string map {* && + || & && | ||} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $tcl_expression {[dict get $values &]} tcl_expression
    return [expr "($tcl_expression) ? 1 : 0"]
}

# Why a used gate is wrong, empty when sound
# Tied inputs are held at their constants; the output must still depend on
# every input on a functional net, or the gate is constant or wastes a pin.
proc gate_use_fault {function pins constants} {
    set free {}
    foreach pin $pins {
        if {![dict exists $constants $pin]} {
            lappend free $pin
        }
    }
    if {[llength $free] == 0} {
        return "every input tied"
    }
    foreach pin $free {
        set others [lsearch -all -inline -not -exact $free $pin]
        set depends 0
        for {set code 0} {$code < (1 << [llength $others]) && !$depends} {incr code} {
            set values $constants
            set bit 0
            foreach other $others {
                dict set values $other [expr {($code >> $bit) & 1}]
                incr bit
            }
            dict set values $pin 0
            set low [liberty_value $function $values]
            dict set values $pin 1
            if {[liberty_value $function $values] != $low} {
                set depends 1
            }
        }
        if {!$depends && [dict size $constants] == 0} {
            return "output ignores $pin"
        }
        if {!$depends} {
            return "output ignores $pin with [join [dict keys $constants] {, }] tied"
        }
    }
    return ""
}

# Port behind a pin through buffers and inverter pairs alone, so a pin behind
# a clock gate, a tie or an odd count of inverters has none
proc tree_root {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "" : [$bterm getName]}]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName] -> kind]} {
            return ""
        }
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Votes of the clock domains among the registers nearest a point; registers
# are {name x y domain}
proc nearest_domains {registers x y count} {
    set distances {}
    foreach register $registers {
        lassign $register name register_x register_y domain
        lappend distances [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $domain]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$count - 1}]] {
        dict incr votes [lindex $entry 1]
    }
    return $votes
}
