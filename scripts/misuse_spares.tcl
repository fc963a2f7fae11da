# Placed layout with spares used, misused and cut loose

set script_dir [file dirname [info script]]
source $script_dir/check_helpers.tcl
source $script_dir/spare_cells.tcl

set def_file [existing [setting CHECK_DEF]]
set settings [existing [setting CHECK_SETTINGS]]
set bad_def [setting BAD_DEF]

# Read views and the layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
read_def $def_file
source $settings
set block [ord::get_db_block]
progress "read $def_file"
foreach name {spare_tie_master spare_prefix} {
    if {![info exists $name]} {
        cannot_run "$settings has no $name"
    }
}

# Pick seven clusters
lassign [spare_clusters $block $spare_prefix] clusters strays
set numbers [lsort [dict keys $clusters]]
if {[llength $numbers] < 7} {
    cannot_run "[llength $numbers] spare clusters under ${spare_prefix}_, seven are needed"
}

proc spare_of {number kind} {
    foreach inst [dict get $::clusters $number] {
        if {[string match "${::spare_prefix}_${number}_${kind}_*" [$inst getName]]} {
            return $inst
        }
    }
    cannot_run "cluster $number has no $kind spare"
}

# Find functional nets, each with a gate input among its loads to take over
# Only plain gates of the design are taken, away from clocks, scan and spares.
set nets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match ${spare_prefix}_* [$driver getName]] ||
        ![regexp {^sg13g2_(nand|nor|and|or|xor|xnor|a2|o2)} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ne $driver && ![string match ${spare_prefix}_* [$inst getName]] &&
            [regexp {^sg13g2_(nand|nor|and|or)[0-9]_} [[$inst getMaster] getName]]} {
            lappend nets [list $net $iterm]
            break
        }
    }
    if {[llength $nets] == 4} {
        break
    }
}
if {[llength $nets] < 4} {
    cannot_run "found [llength $nets] functional nets with a gate input to take, four are needed"
}
lassign $nets first second third fourth

# Move one input of a spare onto a net
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

# Let a spare's output take over a gate input from its net
proc take_load {inst load} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_out"]
        $output connect $net
    }
    $load disconnect
    $load connect $net
}

# Use an inverter as a change would
lassign $first net load
set inverter [spare_of [lindex $numbers 0] inv]
rewire $inverter A $net
take_load $inverter $load
progress "used [$inverter getName] between [$net getName] and [[$load getInst] getName]/[[$load getMTerm] getName]"

# Move one input of an unused nand2 off its tie
lassign $second net load
set loose [spare_of [lindex $numbers 1] nand2]
rewire $loose A $net
progress "moved [$loose getName]/A onto [$net getName], its output left unused"

# Leave one input of a nor2 floating
set floating [spare_of [lindex $numbers 2] nor2]
rewire $floating B NULL
progress "left [$floating getName]/B floating"

# Use a mux2 with its select left on its tie, so its output stays at its tied A0
lassign $third net load
set constant [spare_of [lindex $numbers 3] mux2]
rewire $constant A1 $net
take_load $constant $load
progress "used [$constant getName] on [$net getName] with S and A0 still tied low"

# Use a flop as a change would, moving only D and RESET_B
set register ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match ${spare_prefix}_* [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    cannot_run "no sg13g2_sdfrbpq_1 register outside the spares"
}
set flop [spare_of [lindex $numbers 4] sdfrbpq]
rewire $flop RESET_B [[$register findITerm RESET_B] getNet]
rewire $flop D [lindex $first 0]
take_load $flop [lindex $fourth 1]
progress "used [$flop getName] on [[lindex $first 0] getName] with the reset of [$register getName]"

# Tie net of a spare's cluster with the fewest loads, so a planted tie keeps to the fanout limit
proc loosest_tie {inst} {
    set best "NULL"
    set best_loads 0
    foreach net [$::block getNets] {
        if {![regexp "^[cluster_net_prefix $inst]_tie_\[0-9\]+\$" [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            continue
        }
        set loads [net_loads $net $driver]
        if {$best eq "NULL" || $loads < $best_loads} {
            set best $net
            set best_loads $loads
        }
    }
    if {$best eq "NULL"} {
        cannot_run "[$inst getName] has no tie net in its cluster"
    }
    return $best
}

proc cluster_net_prefix {inst} {
    regexp "^(${::spare_prefix}_c\[0-9\]+)_" [$inst getName] -> prefix
    return $prefix
}

# Take a flop out of its chain, joining its neighbours, and tie its SCD
proc take_out_of_chain {flop} {
    set scan_in [[$flop findITerm SCD] getNet]
    set scan_out [[$flop findITerm Q] getNet]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        cannot_run "[$flop getName] is in no chain to take it out of"
    }
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isInputSignal]} {
            rewire [$iterm getInst] [[$iterm getMTerm] getName] $scan_in
        }
    }
    foreach bterm [$scan_out getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
    }
    rewire $flop SCD [loosest_tie $flop]
}

# Take one flop out of its chain, and another off its clock tree too
# A flop off its tree but still chained would also break its chain's single
# domain, so that one leaves its chain as well.
set off_chain [spare_of [lindex $numbers 6] sdfrbpq]
take_out_of_chain $off_chain
progress "took [$off_chain getName] out of its chain, its SCD on [[[$off_chain findITerm SCD] getNet] getName]"
set off_tree [spare_of [lindex $numbers 5] sdfrbpq]
take_out_of_chain $off_tree
rewire $off_tree CLK [loosest_tie $off_tree]
progress "moved [$off_tree getName]/CLK onto [[[$off_tree findITerm CLK] getNet] getName], off the clock tree and its chain"

file mkdir [file dirname $bad_def]
write_def $bad_def
progress "wrote $bad_def"
