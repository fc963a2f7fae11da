# Top clock tree reports

# Clock sinks behind a net, through the buffers of the tree and the clock gates
# A gate's clock pin is no sink: its flops are, a subtree later.
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [[$iterm getInst] findITerm X]
        if {[is_clock_gate [$iterm getInst]]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set output [[$iterm getInst] findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend leaves {*}[clock_leaves [$output getNet]]
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

# Clock gates behind a net, through the buffers of the tree
proc gates_below {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $inst
            continue
        }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend gates {*}[gates_below [$output getNet]]
        }
    }
    return $gates
}

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc leaf_arrival {iterm} {
    set inst [$iterm getInst]
    return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Mean late arrival behind a tap or a clock gate, with the lane's own tree added at a lane pin
proc tap_arrival {tap} {
    global lane_insertion_min lane_insertion_max
    set sum 0.0
    set count 0
    set output [expr {[is_clock_gate $tap] ? "GCLK" : "X"}]
    foreach iterm [clock_leaves [[$tap findITerm $output] getNet]] {
        set arrival [leaf_arrival $iterm]
        if {[[[$iterm getInst] getMaster] getName] eq "frx_lane"} {
            set arrival [expr {$arrival + ($lane_insertion_min + $lane_insertion_max) / 2}]
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_tap* [$inst getName]]} {
            lappend taps $inst
        }
    }
    return [lsort -command compare_names $taps]
}

# Mean arrival at each tap, and the spread over the top's flops and the lanes' flops
proc report_taps {} {
    global lane_insertion_min lane_insertion_max
    set earliest ""
    set latest ""
    set lane_pins {}
    foreach tap [clock_taps] {
        puts [format "Tap %s: %.3f ns" [$tap getName] [tap_arrival $tap]]
        foreach iterm [clock_leaves [[$tap findITerm X] getNet]] {
            set master [[[$iterm getInst] getMaster] getName]
            set arrival [leaf_arrival $iterm]
            if {$master eq "frx_lane"} {
                lappend lane_pins [format "%s %.3f" [[$iterm getInst] getName] $arrival]
                set early [expr {$arrival + $lane_insertion_min}]
                set late [expr {$arrival + $lane_insertion_max}]
            } elseif {[string match RM_* $master]} {
                continue
            } else {
                set early $arrival
                set late $arrival
            }
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
    }
    puts "core_clk at the lane pins: [join $lane_pins {, }] ns"
    puts [format "core_clk flops of the top and the lanes, slowest corner late: %.3f to %.3f ns, skew %.3f ns" \
        $earliest $latest [expr {$latest - $earliest}]]
}

# Each SRAM clock pin against the flops that its data pins meet
# Antenna diodes on the data nets are passed over, since they have no clock.
proc report_sram_clocks {} {
    foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set name [get_name $memory]
        foreach {clock_pin data direction} {A_CLK A_DIN* fanin B_CLK B_DOUT* fanout} {
            set data_pins [get_pins -of_objects $memory -filter "name =~ $data"]
            if {$direction eq "fanout"} {
                set ends [get_fanout -from $data_pins -endpoints_only]
            } else {
                set ends [get_fanin -to $data_pins -startpoints_only]
            }
            set sum 0.0
            set flops {}
            foreach pin $ends {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq "" || [get_property $cell ref_name] eq [get_property $memory ref_name]} {
                    continue
                }
                set clock [get_pins -quiet [get_name $cell]/CLK]
                if {$clock eq "" || [lsearch -exact $flops [get_name $cell]] >= 0} {
                    continue
                }
                lappend flops [get_name $cell]
                set sum [expr {$sum + [get_property $clock arrival_max_rise]}]
            }
            if {[llength $flops] == 0} {
                puts "SRAM $name/$clock_pin: no flops on its data $direction"
                continue
            }
            set mean [expr {$sum / [llength $flops]}]
            set arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
            puts [format "SRAM %s/%s: late arrival %.3f ns, %d flops on its data %s at %.3f ns mean, offset %+.3f ns" \
                $name $clock_pin $arrival [llength $flops] $direction $mean [expr {$arrival - $mean}]]
        }
    }
}

# Insertion and skew of each clock at every corner
proc report_clock_corners {} {
    foreach clock [get_clocks *] {
        foreach corner [corner_names] {
            report_clock_latency -clock [get_name $clock] -corner $corner -digits 3
            report_clock_skew -clock [get_name $clock] -corner $corner -digits 3
        }
    }
}
