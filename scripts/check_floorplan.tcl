# Floorplan and scan check

set design $::env(CHECK_DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set spare_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set failures 0

# Project targets
set rules(frx_lane,utilization) 0.52
set rules(frx_top,utilization)  0.50
set rules(utilization_tolerance) 0.01
set rules(frx_lane,max_signal_layer) Metal5
set rules(frx_top,max_signal_layer)  TopMetal1
set rules(frx_lane,supply_pin_layer) TopMetal1
set rules(min_macro_halo) 5.0
set rules(max_lane_channel) 30.0
set rules(wide_metal) 5.0
set rules(wide_spacing) 5.0
set rules(parallel_run) 50.0
set rules(spare_share) 0.02
set rules(spare_repeater) sg13g2_buf_4
set rules(spare_flop_ties) {D low RESET_B high}
set rules(spare_domain_registers) 16
set rules(frx_lane,scan_chains) {{0 rxclk} {1 core_clk}}
set rules(frx_top,scan_chains)  {{0 core_clk} {1 core_clk} {2 core_clk} {3 core_clk} {4 reg_clk}}
set rules(frx_lane,pin_sides) {
    {rx_data* bottom} {rx_k* bottom} {rxclk bottom} {rst_rx_n bottom}
    {scan_* left} {test_mode left}
    {* top}
}
set rules(frx_top,pin_sides) {
    {rx*_data* bottom} {rx*_k* bottom} {rxclk* bottom} {rst_rx*_n bottom}
    {scan_* left} {test_mode left} {reg_* left} {rst_reg_n left}
    {egress_* top} {core_clk top} {rst_core_n top}
}

source [file join [file dirname [info script]] spare_cells.tcl]

proc report {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

# Read views and the layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef [split [string trim $::env(CHECK_LEFS)]] {
        read_lef $lef
    }
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $design in $::env(CHECK_DEF)"

proc um {value} {
    return [expr {$value / $::units}]
}

# Area of a Rect or a dbBox, which name their sizes differently
proc box_area {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Core area from the die and the flow's margins, because a DEF keeps no core and its rows
# leave out the cut regions; without margins in the settings, the rows' extent
proc core_area {} {
    set block [ord::get_db_block]
    if {![info exists ::core_margin_x] || ![info exists ::core_margin_y]} {
        return [box_area [$block getCoreArea]]
    }
    set die [$block getDieArea]
    return [expr {([um [expr {[$die xMax] - [$die xMin]}]] - 2 * $::core_margin_x) *
                  ([um [expr {[$die yMax] - [$die yMin]}]] - 2 * $::core_margin_y)}]
}

# Sort instances
set memories {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        lappend cells $inst
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
        lappend memories $inst
    } else {
        lappend partitions $inst
    }
}
puts "Found [llength $cells] cells, [llength $memories] SRAMs and [llength $partitions] partitions"

# Starting utilization, from the scan-replaced floorplan where given
proc utilization {block partitions} {
    set own 0.0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $partitions $inst] >= 0} {
            continue
        }
        set master [$inst getMaster]
        set own [expr {$own + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set free [core_area]
    foreach inst $partitions {
        set free [expr {$free - [box_area [$inst getBBox]]}]
    }
    return [expr {$own / $free}]
}

# Read the masters of a DEF's components as text, so that the start needs no second database
proc start_utilization {def_file partitions} {
    set channel [open $def_file]
    set in_components 0
    set own 0.0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS} $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "unknown master $master_name in $def_file"
            }
            if {[$master isBlock] && ![string match RM_IHPSG13_* $master_name]} {
                continue
            }
            set own [expr {$own + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $channel
    set free [core_area]
    foreach inst $partitions {
        set free [expr {$free - [box_area [$inst getBBox]]}]
    }
    return [expr {$own / $free}]
}

set target $rules($design,utilization)
set placed [utilization $block $partitions]
set start $placed
set start_from "placed layout"
if {[info exists ::env(CHECK_START_DEF)]} {
    set start [start_utilization $::env(CHECK_START_DEF) $partitions]
    set start_from "scan-replaced floorplan"
}
set layout_width [um [expr {[$die xMax] - [$die xMin]}]]
set layout_height [um [expr {[$die yMax] - [$die yMin]}]]
report [expr {abs($start - $target) <= $rules(utilization_tolerance)}] utilization \
    [format "starting %.1f%% (%s) on the %.2f x %.2f um die, target %.0f%% within %.1f points, placed %.1f%%" \
        [expr {100 * $start}] $start_from $layout_width $layout_height [expr {100 * $target}] \
        [expr {100 * $rules(utilization_tolerance)}] [expr {100 * $placed}]]

# Fixed die and target in the settings
# The floorplan takes the die from the settings and no longer sizes it for
# target_utilization, which is only held to the target here.
if {![info exists die_width] || ![info exists die_height]} {
    report 0 settings_utilization "settings fix no die (die_width, die_height)"
} else {
    set same_die [expr {abs($die_width - $layout_width) < 0.001 && abs($die_height - $layout_height) < 0.001}]
    set same_target 1
    set target_text "no target"
    if {[info exists target_utilization]} {
        set same_target [expr {abs($target_utilization - $target) < 1e-6}]
        set target_text [format "a target of %.1f%%" [expr {100 * $target_utilization}]]
    }
    report [expr {$same_die && $same_target}] settings_utilization \
        [format "settings fix the die at %.2f x %.2f um and give %s, layout die %.2f x %.2f um, target %.0f%%" \
            $die_width $die_height $target_text $layout_width $layout_height [expr {100 * $target}]]
}

# Keep-outs around every block
report [expr {$macro_halo >= $rules(min_macro_halo)}] settings_halo "flow halo $macro_halo um, least $rules(min_macro_halo) um"
set halo [expr {round($macro_halo * $units)}]
set intruders 0
set first ""
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro [concat $memories $partitions] {
        set outer [$macro getBBox]
        if {[$box xMax] > [$outer xMin] - $halo && [$box xMin] < [$outer xMax] + $halo &&
            [$box yMax] > [$outer yMin] - $halo && [$box yMin] < [$outer yMax] + $halo} {
            incr intruders
            if {$first eq ""} {
                set first "[$inst getName] at [$macro getName]"
            }
        }
    }
}
report [expr {$intruders == 0}] keepout "$intruders cells inside a block halo $first"

# SRAM orientation
foreach inst $memories {
    set orient [$inst getOrient]
    set expected {R0 MX}
    report [expr {[lsearch -exact $expected $orient] >= 0}] orientation "[$inst getName] is $orient"
}

# Pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    foreach rule $rules($design,pin_sides) {
        lassign $rule pattern expected
        if {[string match $pattern $name]} {
            incr counted
            if {$side ne $expected} {
                lappend misplaced "$name on $side"
            }
            break
        }
    }
}
report [expr {[llength $misplaced] == 0}] pin_sides "$counted pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# PHY pins of the lane in the corridor beside the SRAMs
if {$design eq "frx_lane" && [llength $memories] > 0} {
    set memory_east 0
    foreach inst $memories {
        set memory_east [expr {max($memory_east, [[$inst getBBox] xMax])}]
    }
    set outside 0
    foreach bterm [$block getBTerms] {
        if {[pin_side $bterm] eq "bottom" && [[$bterm getBBox] xMin] < $memory_east} {
            incr outside
        }
    }
    report [expr {$outside == 0}] phy_corridor "$outside south pins beside the SRAMs"
}

# Routing layers
set limit $rules($design,max_signal_layer)
set tech [$block getTech]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
report [expr {[[$tech findLayer $max_signal_layer] getRoutingLevel] == $limit_level}] settings_layers \
    "flow routes signals up to $max_signal_layer, limit $limit"
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend high [$bterm getName]
            }
        }
    }
}

# Walk routed wires with a decoder, since a wire lists no shapes of its own
set decoder [odb::dbWireDecoder]
set wire_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in $wire_ops && [[$decoder getLayer] getRoutingLevel] > $limit_level} {
            lappend high [$net getName]
            break
        }
    }
}
report [expr {[llength $high] == 0}] signal_layers "[llength $high] signal pins or wires above $limit [lrange $high 0 4]"
if {[info exists rules($design,supply_pin_layer)]} {
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    report [expr {$supply_layers eq $rules($design,supply_pin_layer)}] supply_pins "supply pins on [join $supply_layers {, }]"
}

# Channels between lanes
if {$design eq "frx_top"} {
    set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    report [expr {[llength $lanes] == 4}] lanes "[llength $lanes] lane partitions"
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set west [[lindex $lanes [expr {$index - 1}]] getBBox]
        set east [[lindex $lanes $index] getBBox]
        set gap [um [expr {[$east xMin] - [$west xMax]}]]
        report [expr {$gap >= 0 && $gap <= $rules(max_lane_channel)}] lane_channel \
            [format "%.2f um between [[lindex $lanes [expr {$index - 1}]] getName] and [[lindex $lanes $index] getName]" $gap]
    }
}

# Wide TopMetal2 lines side by side
set wide {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend wide [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
set close 0
set wide_limit [expr {$rules(wide_metal) * $units}]
set spacing_limit [expr {$rules(wide_spacing) * $units}]
set run_limit [expr {$rules(parallel_run) * $units}]
for {set i 0} {$i < [llength $wide]} {incr i} {
    lassign [lindex $wide $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
        lassign [lindex $wide $j] bx0 by0 bx1 by1
        if {$ay1 - $ay0 <= $wide_limit && $by1 - $by0 <= $wide_limit} {
            continue
        }
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$run > $run_limit && $gap >= 0 && $gap < $spacing_limit} {
            incr close
        }
    }
}
report [expr {$close == 0}] topmetal2_spacing "[llength $wide] TopMetal2 shapes, $close wide pairs closer than $rules(wide_spacing) um"

# Scan chains
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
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
        if {[string match sg13g2_tiehi* [[$driver getMaster] getName]]} {
            return 1
        }
        if {![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set reset_sync {}
foreach inst $cells {
    if {![regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [constant_one [$data getNet]]} {
        lappend reset_sync $prefix
    }
}
puts "Reset synchronizers: [join [lsort -unique $reset_sync] {, }]"

# Output net of a buffer or inverter, empty for other cells
# Routed layouts carry chains through inverter pairs that the repair added,
# so the chain walk passes inverters as well as buffers.
proc repeater_net {inst} {
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Nets behind a net through buffers and inverters, the net itself first
proc repeated_nets {net} {
    set seen [list $net]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set next [repeater_net [$iterm getInst]]
            if {$next ne "" && [lsearch -exact $seen $next] < 0} {
                lappend seen $next
                lappend nets $next
            }
        }
    }
    return $seen
}

# Whether a net reaches a port, through buffers and inverters
proc reaches_port {net bterm} {
    foreach current [repeated_nets $net] {
        if {[lsearch -exact [$current getBTerms] $bterm] >= 0} {
            return 1
        }
    }
    return 0
}

# Scan inputs behind a net, through buffers and inverters
proc scan_sinks {net} {
    set found {}
    foreach current [repeated_nets $net] {
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [$iterm getInst]
            }
        }
    }
    return [lsort -unique $found]
}

set chained {}
foreach entry $rules($design,scan_chains) {
    lassign $entry index clock
    set in_bterm [$block findBTerm scan_in\[$index\]]
    set out_bterm [$block findBTerm scan_out\[$index\]]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        report 0 chain$index "no scan_in\[$index\] or scan_out\[$index\] port"
        continue
    }
    set net [$in_bterm getNet]
    set flops {}
    set problem ""
    while {$net ne "NULL" && ![reaches_port $net $out_bterm]} {
        set next [scan_sinks $net]
        if {[llength $next] != 1} {
            set problem "net [$net getName] feeds [llength $next] scan inputs"
            break
        }
        set flop [lindex $next 0]
        if {[lsearch -exact $flops $flop] >= 0} {
            set problem "loop at [$flop getName]"
            break
        }
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$problem eq "" && $net eq "NULL"} {
        set problem "chain ends without reaching scan_out\[$index\]"
    }
    if {$problem ne "" || [llength $flops] == 0} {
        report 0 chain$index "broken: $problem"
        continue
    }
    set clocks {}
    set resets 0
    foreach flop $flops {
        lappend clocks [clock_root [$flop findITerm CLK]]
        foreach prefix $reset_sync {
            if {[string match "$prefix.stage*" [$flop getName]]} {
                incr resets
            }
        }
        lappend chained $flop
    }
    set clocks [lsort -unique $clocks]
    set last [[lindex $flops end] getName]
    report [expr {$clocks eq [list $clock]}] chain${index}_domain "[llength $flops] flops on [join $clocks {, }], expected $clock"
    report [expr {![regexp {\.stage1(\[[0-9]+\])?(\$.*)?$} $last]}] chain${index}_end "ends on $last"
    report [expr {$resets == 0}] chain${index}_reset_sync "$resets reset synchronizer flops"
}

# Spare clusters
set spare_names {spare_kinds spare_tie_master spare_tie_high_master spare_tie_fanout spare_reach spare_prefix
    spare_clusters_least}
set spare_missing {}
foreach name $spare_names {
    if {![info exists $name]} {
        lappend spare_missing $name
    }
}
set clusters [dict create]
set strays {}
set spare_flops {}
if {[llength $spare_missing] > 0} {
    report 0 spare_settings "settings lack [join $spare_missing {, }]"
} else {
    lassign [spare_clusters $block $spare_prefix] clusters strays
    dict for {number insts} $clusters {
        foreach inst $insts {
            if {[is_register [$inst getMaster]]} {
                lappend spare_flops $inst
            }
        }
    }
}

# Every scan flop sits in a chain, the spare flops too
set loose 0
set first_loose ""
set spares_chained 0
foreach inst $cells {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[lsearch -exact $chained $inst] >= 0} {
        if {[lsearch -exact $spare_flops $inst] >= 0} {
            incr spares_chained
        }
        continue
    }
    incr loose
    if {$first_loose eq ""} {
        set first_loose [$inst getName]
    }
}
if {$first_loose ne ""} {
    set first_loose " (first $first_loose)"
}
report [expr {$loose == 0}] scan_coverage "$loose scan flops outside the chains$first_loose, $spares_chained spare flops among the chained"

# Spare plan
if {[llength $spare_missing] == 0} {
    set tie_masters [dict create low $spare_tie_master high $spare_tie_high_master]
    if {![info exists spare_high_kinds]} {
        set spare_high_kinds {}
    }
    set ties [ties_needed $spare_kinds $spare_tie_fanout $rules(spare_flop_ties) $spare_high_kinds]
    set complete {}
    set incomplete {}
    dict for {number insts} $clusters {
        set faults [cluster_faults $insts $spare_kinds $tie_masters $ties]
        if {[llength $faults] == 0} {
            lappend complete $number
        } else {
            lappend incomplete "$number has [join $faults {, }]"
        }
    }
    set cluster_count [dict size $clusters]
    lassign [dict get $ties low] low_inputs low_ties
    lassign [dict get $ties high] high_inputs high_ties
    puts "Spares under ${spare_prefix}_: $cluster_count clusters, a cluster's $low_inputs inputs held low on at least\
$low_ties $spare_tie_master cells and $high_inputs held high on at least $high_ties $spare_tie_high_master"
    set stray_text ""
    if {[llength $strays] > 0} {
        set stray_text ", [llength $strays] spares named outside a cluster: [join [lrange $strays 0 2] {, }]"
    }
    report [expr {$cluster_count > 0 && [llength $incomplete] == 0 && [llength $strays] == 0}] spare_complete \
        "[llength $complete] of $cluster_count clusters complete[join [concat {{}} [lrange $incomplete 0 2]] {; }]$stray_text"

    # A repeater in every cluster, whatever the settings list
    set repeaters 0
    set lacking {}
    dict for {number insts} $clusters {
        set found 0
        foreach inst $insts {
            if {[[$inst getMaster] getName] eq $rules(spare_repeater)} {
                incr found
            }
        }
        if {$found > 0} {
            incr repeaters
        } else {
            lappend lacking $number
        }
    }
    report [expr {$cluster_count > 0 && [llength $lacking] == 0}] spare_buffer \
        "$repeaters of $cluster_count clusters hold a $rules(spare_repeater)[join [concat {{}} [lrange $lacking 0 4]] {, }]"

    # Use of the spares
    puts "Spare rule: a spare is used once its output drives a load, beyond its chain for a flop. An unused spare\
keeps its gate inputs at their level and its flop's D low and RESET_B high on tie cells of its own cluster. Every spare flop is\
clocked through buffers alone from a clock port, in an unused one the domain of at least a quarter of the\
registers nearest its cluster, and has SCE on scan_en and SCD in a chain. A used flop has D on a functional net\
and RESET_B on a functional net or its tie. A used gate may keep inputs on ties only where its output still\
depends on each of its other inputs. No spare input floats."
    set inputs_checked 0
    set unused 0
    set used {}
    set off_tie {}
    set floating {}
    set misused {}
    set functions [dict create]
    set used_flops {}
    dict for {number insts} $clusters {
        foreach inst $insts {
            set master [$inst getMaster]
            if {[$master getName] in [dict values $tie_masters]} {
                continue
            }
            set levels [spare_input_levels $master $rules(spare_flop_ties) $spare_high_kinds]
            set sources [dict create]
            foreach {pin level} $levels {
                set source [spare_input_source $inst $pin $spare_prefix $tie_masters]
                dict set sources $pin $source
                if {$source eq "floating"} {
                    lappend floating "[$inst getName]/$pin"
                }
            }
            if {![spare_used $inst]} {
                incr unused
                foreach {pin level} $levels {
                    if {$level eq "live"} {
                        continue
                    }
                    incr inputs_checked
                    if {[dict get $sources $pin] ne "tie_$level"} {
                        lappend off_tie "[$inst getName]/$pin"
                    }
                }
                continue
            }

            # Used spares
            set name [$inst getName]
            if {[is_register $master]} {
                lappend used_flops $inst
                set data [dict get $sources D]
                set reset [dict get $sources RESET_B]
                if {$data ne "functional"} {
                    lappend misused "$name flop with D on a [string map {_ { }} $data]"
                } elseif {$reset ni {functional tie_high}} {
                    lappend misused "$name flop with RESET_B on a [string map {_ { }} $reset]"
                }
                lappend used "$name (clock [tree_root [$inst findITerm CLK]])"
                continue
            }
            if {[dict size $functions] == 0} {
                set gates {}
                foreach master_name [dict keys $spare_kinds] {
                    if {![is_register [[ord::get_db] findMaster $master_name]]} {
                        lappend gates $master_name
                    }
                }
                set functions [liberty_functions $spare_liberty $gates]
            }
            set constants [dict create]
            dict for {pin source} $sources {
                if {$source in {tie_low tie_high foreign_tie}} {
                    set driver [net_driver [[$inst findITerm $pin] getNet]]
                    dict set constants $pin [string match *tiehi* [[$driver getMaster] getName]]
                }
            }
            set master_name [$master getName]
            if {![dict exists $functions $master_name]} {
                dict set functions $master_name [dict get [liberty_functions $spare_liberty [list $master_name]] $master_name]
            }
            set fault [gate_use_fault [dict get $functions $master_name] [input_pins $master] $constants]
            if {$fault ne ""} {
                lappend misused "$name $fault"
            }
            lappend used $name
        }
    }
    report [expr {$inputs_checked > 0 && [llength $off_tie] == 0}] spare_ties \
        "$inputs_checked tied inputs of $unused unused spares, [llength $off_tie] off their cluster's tie nets of their level[join [concat {{}} [lrange $off_tie 0 4]] {, }]"
    report [expr {[llength $floating] == 0}] spare_floating \
        "[llength $floating] spare inputs without a driver[join [concat {{}} [lrange $floating 0 4]] {, }]"
    report [expr {[llength $misused] == 0}] spare_use \
        "[llength $used] used spares, [llength $misused] against the rule[join [concat {{}} [lrange $misused 0 4]] {; }]"
    puts "Spares in use: [llength $used]"
    foreach name $used {
        puts "  $name"
    }

    # Spare flops on their domain's clock tree
    # The flow gives a flop the clock of most of the registers nearest its
    # cluster. A quarter is enough here, because legalization and repair move
    # the registers of a cluster on a domain's edge.
    set domains [lsort -unique [lmap entry $rules($design,scan_chains) {lindex $entry 1}]]
    set domain_registers {}
    foreach register [level_registers $block $spare_prefix] {
        set root [clock_root [[$block findInst [lindex $register 0]] findITerm CLK]]
        if {$root in $domains} {
            lappend domain_registers [concat $register [list $root]]
        }
    }
    set nearest $rules(spare_domain_registers)
    set least [expr {($nearest + 3) / 4}]
    set on_tree [dict create]
    set off_tree {}
    foreach inst $spare_flops {
        set root [tree_root [$inst findITerm CLK]]
        set name [$inst getName]
        if {$root eq ""} {
            lappend off_tree "$name off every clock tree"
            continue
        }
        if {$root ni $domains} {
            lappend off_tree "$name on $root, which has no chain"
            continue
        }
        if {[lsearch -exact $used_flops $inst] < 0} {
            set insts [dict get $clusters [cluster_of $inst $spare_prefix]]
            lassign [cluster_span $insts] sum - difference
            set votes [nearest_domains $domain_registers [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}] $nearest]
            set count [expr {[dict exists $votes $root] ? [dict get $votes $root] : 0}]
            if {$count < $least} {
                lappend off_tree "$name on $root, which clocks $count of the $nearest registers nearest its cluster"
                continue
            }
        }
        dict incr on_tree $root
    }
    set tree_text [join [lmap {clock count} $on_tree {list $clock $count}] {, }]
    report [expr {[llength $spare_flops] > 0 && [llength $off_tree] == 0}] spare_clock \
        "[llength $spare_flops] spare flops, on the trees of $tree_text, [llength $off_tree] off their domain's tree[join [concat {{}} [lrange $off_tree 0 4]] {; }]"

    # Spare flops in their domain's chain, with scan enable from its port
    set off_chain {}
    foreach inst $spare_flops {
        set name [$inst getName]
        if {[lsearch -exact $chained $inst] < 0} {
            lappend off_chain "$name in no chain"
        } elseif {[tree_root [$inst findITerm SCE]] ne "scan_en"} {
            lappend off_chain "$name with SCE off scan_en"
        }
    }
    report [expr {[llength $spare_flops] > 0 && [llength $off_chain] == 0}] spare_scan \
        "[llength $spare_flops] spare flops, $spares_chained in chains, [llength $off_chain] against the rule[join [concat {{}} [lrange $off_chain 0 4]] {; }]"
    # Tie fanout
    set tie_count 0
    set over 0
    set worst_fanout 0
    set worst_tie ""
    dict for {number insts} $clusters {
        foreach inst $insts {
            if {[[$inst getMaster] getName] ni [dict values $tie_masters]} {
                continue
            }
            incr tie_count
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set fanout [net_loads [$iterm getNet] $inst]
                if {$fanout > $spare_tie_fanout} {
                    incr over
                }
                if {$fanout > $worst_fanout || $worst_tie eq ""} {
                    set worst_fanout $fanout
                    set worst_tie [$inst getName]
                }
            }
        }
    }
    if {$worst_tie ne ""} {
        set worst_tie " on $worst_tie"
    }
    report [expr {$tie_count > 0 && $over == 0}] spare_tie_fanout \
        "$tie_count tie cells, $over above $spare_tie_fanout loads, most $worst_fanout$worst_tie"

    report [expr {[llength $complete] >= $spare_clusters_least}] spare_clusters \
        "[llength $complete] complete clusters, least $spare_clusters_least"

    # Reach from every register to the middle of a complete cluster
    set registers [level_registers $block $spare_prefix]
    set spans {}
    foreach number $complete {
        lappend spans [cluster_span [dict get $clusters $number]]
    }
    if {[llength $incomplete] > 0} {
        set every {}
        dict for {number insts} $clusters {
            lappend every [cluster_span $insts]
        }
        lassign [worst_reach $registers $every] reach farthest
        puts [format "Reach with incomplete clusters counted too: %.1f um (%s)" $reach $farthest]
    }
    if {[llength $spans] == 0} {
        report 0 spare_reach "[llength $registers] registers and no complete cluster"
    } else {
        lassign [worst_reach $registers $spans] reach farthest
        report [expr {$reach <= $spare_reach}] spare_reach \
            [format "%d registers, the farthest %.1f um from a complete cluster (%s), limit %.0f um" \
                [llength $registers] $reach $farthest $spare_reach]
    }

    # Share of the standard cells, fill, tap and decap cells aside
    set standard 0
    set standard_area 0.0
    set spare_count 0
    set spare_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {fill|decap|tap} [$master getName]]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        incr standard
        set standard_area [expr {$standard_area + $area}]
        if {[string match ${spare_prefix}_* [$inst getName]]} {
            incr spare_count
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set count_share [expr {$standard > 0 ? double($spare_count) / $standard : 0.0}]
    set area_share [expr {$standard_area > 0 ? $spare_area / $standard_area : 0.0}]
    report [expr {$spare_count > 0 && $count_share < $rules(spare_share) && $area_share < $rules(spare_share)}] spare_share \
        [format "%d spares of %d standard cells (%.2f%%), %.0f of %.0f um2 (%.2f%%), limit %.0f%%" \
            $spare_count $standard [expr {100 * $count_share}] $spare_area $standard_area \
            [expr {100 * $area_share}] [expr {100 * $rules(spare_share)}]]
}

if {$failures > 0} {
    puts "Floorplan check of $design: $failures failed"
    exit 1
}
puts "Floorplan check of $design: all passed"
exit 0
