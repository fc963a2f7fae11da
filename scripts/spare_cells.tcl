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

# Tie cells that a cluster needs for the inputs of its mix
proc ties_needed {kinds fanout} {
    set inputs 0
    foreach {master_name count} $kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is in no LEF"
        }
        incr inputs [expr {$count * [llength [input_pins $master]]}]
    }
    return [list $inputs [expr {($inputs + $fanout - 1) / $fanout}]]
}

# A spare is taken into use once its output reaches a load
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

# What a cluster lacks or holds beyond the plan, empty for a complete cluster
proc cluster_faults {insts kinds tie_master ties} {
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
    set found [expr {[dict exists $held $tie_master] ? [dict get $held $tie_master] : 0}]
    if {$found < $ties} {
        lappend faults "$found of $ties $tie_master"
    }
    dict unset held $tie_master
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

# Source of one spare input: tie (a tie cell of the spare's own cluster),
# foreign_tie (another tie cell), floating (no net or no driver) or functional
proc spare_input_source {inst pin prefix tie_master} {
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
    if {$master_name eq $tie_master && [cluster_of $driver $prefix] eq [cluster_of $inst $prefix]} {
        return tie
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
