# Lane SRAM read capture

set script_dir [file dirname [info script]]
source $script_dir/check_helpers.tcl

set def_file [existing [setting CHECK_DEF]]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref

# Rule of release 3.2
set limit 50.0
set memory_master RM_IHPSG13_2P_256x32_c2_bm_bist
set memories {u_buffer_even.u_macro u_buffer_odd.u_macro}
set bits 32
set buffered(u_buffer_even.u_macro) {0 23}
set buffered(u_buffer_odd.u_macro) {}

# Repeaters are followed this deep to show what lies between pin and flop
set depth_limit 8

set failures 0

proc report {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::units}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc short {master} {
    return [regsub {^sg13g2_} [$master getName] {}]
}

proc is_flop {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
}

proc is_buffer {master} {
    return [regexp {^sg13g2_buf_[0-9]+$} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Centre of a pin's shapes in um
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    if {[$box xMax] <= [$box xMin] && [$box yMax] <= [$box yMin]} {
        return {}
    }
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc output_of {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Follow a read net through repeaters to its flop D pins
# Returns the flops as {iterm chain} and the loads that are neither flops'
# D pins nor repeaters, each as a short text.
proc follow {source} {
    set flops {}
    set strays {}
    set stack [list [list $source {}]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] driver chain
        set stack [lrange $stack 0 end-1]
        set net [$driver getNet]
        set loads 0
        foreach bterm [$net getBTerms] {
            lappend strays "port [$bterm getName]"
            incr loads
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set name "[plain [$inst getName]]/$pin ([$master getName])"
            incr loads
            if {[$iterm isOutputSignal]} {
                lappend strays "second driver $name"
            } elseif {[is_flop $master] && $pin eq "D"} {
                lappend flops [list $iterm $chain]
            } elseif {[is_repeater $master]} {
                set output [output_of $inst]
                if {[llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} {
                    lappend strays "$name drives nothing"
                } elseif {[llength $chain] >= $::depth_limit} {
                    lappend strays "$name beyond $::depth_limit repeaters"
                } else {
                    lappend stack [list [lindex $output 0] [concat $chain [list $inst]]]
                }
            } else {
                lappend strays $name
            }
        }
        if {$loads == 0} {
            lappend strays "[plain [$net getName]] has no load"
        }
    }
    return [list $flops $strays]
}

# Read views and the layout
read_lef [existing $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [existing $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef [existing $kit/sg13g2_sram/lef/$master.lef]
}
if {[catch {read_def $def_file} message]} {
    cannot_run "$def_file could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    cannot_run "$def_file holds no instances"
}
set units [expr {double([$block getDbUnitsPerMicron])}]
progress "read $def_file, [llength [$block getInsts]] instances"
puts "Rule: every B_DOUT bit of both SRAMs is captured by flops whose D pins lie within $limit um (Manhattan, pin\
centres) of the pin, with nothing between them but one buffer, whose loads are all flop D pins, on the bits of\
u_buffer_even.u_macro from [lindex $buffered(u_buffer_even.u_macro) 0] to [lindex $buffered(u_buffer_even.u_macro) 1]."

set worst -1.0
set worst_text ""
foreach memory_name $memories {
    set memory [$block findInst $memory_name]
    if {$memory eq "NULL"} {
        report 0 $memory_name "no such instance"
        continue
    }
    if {[[$memory getMaster] getName] ne $memory_master} {
        report 0 $memory_name "is a [[$memory getMaster] getName], not a $memory_master"
        continue
    }
    if {![$memory isPlaced]} {
        report 0 $memory_name "is not placed"
        continue
    }
    set allowed $buffered($memory_name)

    # One row per bit
    puts ""
    puts "SRAM $memory_name at ([format %.2f [um [lindex [$memory getLocation] 0]]],\
[format %.2f [um [lindex [$memory getLocation] 1]]]) [$memory getOrient]"
    puts [format "  %-4s %5s  %9s  %s" bit loads "farthest" "cells between"]
    set passed 0
    set results {}
    set memory_worst -1.0
    set memory_worst_bit ""
    set repeaters {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        set item "$memory_name/B_DOUT\[$bit\]"
        set pin [$memory findITerm "B_DOUT\[$bit\]"]
        if {$pin eq "NULL"} {
            puts [format "  %-4d %5s  %9s  %s" $bit - - "no such pin"]
            lappend results $item "the SRAM has no such pin"
            continue
        }
        if {[$pin getNet] eq "NULL"} {
            puts [format "  %-4d %5s  %9s  %s" $bit 0 - "not connected"]
            lappend results $item "not connected, so no flop captures it"
            continue
        }
        set origin [pin_centre $pin]
        if {$origin eq ""} {
            puts [format "  %-4d %5s  %9s  %s" $bit - - "no pin shape"]
            lappend results $item "the pin has no shape"
            continue
        }
        lassign $origin pin_x pin_y
        lassign [follow $pin] flops strays
        set faults [lmap stray $strays {string cat "load " $stray}]

        # Buffers allowed on this bit
        set may_buffer [expr {[llength $allowed] == 2 && $bit >= [lindex $allowed 0] && $bit <= [lindex $allowed 1]}]
        set first_stage {}
        foreach entry $flops {
            set chain [lindex $entry 1]
            if {[llength $chain] > 0} {
                lappend first_stage [lindex $chain 0]
            }
            foreach inst $chain {
                lappend repeaters $inst
            }
        }
        set first_stage [lsort -unique $first_stage]
        if {[llength $first_stage] > 1} {
            lappend faults "[llength $first_stage] repeaters on the pin, at most one buffer allowed"
        }

        # Distance and cells between for every flop
        set far 0
        set farthest -1.0
        set farthest_flop ""
        set farthest_chain {}
        set deepest 0
        foreach entry $flops {
            lassign $entry iterm chain
            set inst [$iterm getInst]
            set flop_name "[plain [$inst getName]]/D"
            set centre [pin_centre $iterm]
            if {![$inst isPlaced] || $centre eq ""} {
                lappend faults "$flop_name is not placed"
                continue
            }
            lassign $centre x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $limit} {
                incr far
            }
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_flop $flop_name
                set farthest_chain $chain
            }
            set deepest [expr {max($deepest, [llength $chain])}]
            set kinds [lmap cell $chain {short [$cell getMaster]}]
            if {[llength $chain] == 1 && $may_buffer && [is_buffer [[lindex $chain 0] getMaster]]} {
                continue
            }
            if {[llength $chain] > 0} {
                lappend faults "$flop_name behind [join $kinds { }]"
            }
        }
        if {[llength $flops] == 0} {
            lappend faults "no flop D pin captures it"
        }
        if {$far > 0} {
            lappend faults [format "%d of %d capture flops beyond %.0f um, farthest %.1f um (%s)" \
                $far [llength $flops] $limit $farthest $farthest_flop]
        }

        # Table row
        set between none
        if {[llength $farthest_chain] > 0} {
            set between "[llength $farthest_chain]: [join [lmap cell $farthest_chain {short [$cell getMaster]}] { }]"
        }
        if {$deepest > [llength $farthest_chain]} {
            append between " ($deepest at most)"
        }
        if {[llength $strays] > 0} {
            append between ", [llength $strays] other loads"
        }
        set far_text -
        if {$farthest >= 0} {
            set far_text [format "%.1f um" $farthest]
        }
        puts [format "  %-4d %5d  %9s  %s" $bit [llength $flops] $far_text $between]

        if {$farthest > $memory_worst} {
            set memory_worst $farthest
            set memory_worst_bit "B_DOUT\[$bit\]"
        }
        if {$farthest > $worst} {
            set worst $farthest
            set worst_text "$item to $farthest_flop"
        }

        # Faults of the bit, the cells between first
        if {[llength $faults] > 0} {
            set behind [lsearch -all -inline $faults "* behind *"]
            set other [lsearch -all -inline -not $faults "* behind *"]
            if {[llength $behind] > 2} {
                set behind [list "[llength $behind] flops behind cells, such as [lindex $behind 0]"]
            }
            lappend results $item [join [concat $behind $other] {; }]
        } else {
            incr passed
        }
    }
    set repeaters [lsort -unique $repeaters]
    set kinds [dict create]
    foreach inst $repeaters {
        dict incr kinds [short [$inst getMaster]]
    }
    set kind_text ""
    if {[dict size $kinds] > 0} {
        set kind_text " ([join [lmap {kind count} [lsort -stride 2 -index 0 -dictionary $kinds] {string cat $count " " $kind}] {, }])"
    }
    puts "  [llength $repeaters] buffers and inverters on the read nets$kind_text"
    foreach {item text} $results {
        report 0 $item $text
    }
    set worst_pin "no capture flop"
    if {$memory_worst >= 0} {
        set worst_pin [format "farthest D pin %.1f um (%s)" $memory_worst $memory_worst_bit]
    }
    report [expr {$passed == $bits}] $memory_name "$passed of $bits bits pass, $worst_pin"
}

puts ""
if {$worst < 0} {
    cannot_run "no capture flop was found on either SRAM"
}
puts [format "Worst: %.1f um from %s, limit %.0f um" $worst $worst_text $limit]
if {$failures > 0} {
    puts "Read capture check: $failures failed"
    puts "RESULT FAIL"
    exit 1
}
puts "Read capture check: all passed"
puts "RESULT PASS"
exit 0
