# Placed layout less one spare cluster

set script_dir [file dirname [info script]]
source $script_dir/check_helpers.tcl
source $script_dir/spare_cells.tcl

set def_file [existing [setting CHECK_DEF]]
set settings [existing [setting CHECK_SETTINGS]]
set cut_def [setting CUT_DEF]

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
foreach name {spare_kinds spare_tie_master spare_tie_high_master spare_tie_fanout spare_flop_ties spare_prefix} {
    if {![info exists $name]} {
        cannot_run "$settings has no $name"
    }
}

# Complete clusters and the registers they serve
lassign [spare_clusters $block $spare_prefix] clusters strays
set tie_masters [dict create low $spare_tie_master high $spare_tie_high_master]
if {![info exists spare_high_kinds]} {
    set spare_high_kinds {}
}
set ties [ties_needed $spare_kinds $spare_tie_fanout $spare_flop_ties $spare_high_kinds]
set spans [dict create]
dict for {number insts} $clusters {
    if {[llength [cluster_faults $insts $spare_kinds $tie_masters $ties]] == 0} {
        dict set spans $number [cluster_span $insts]
    }
}
if {[dict size $spans] < 2} {
    cannot_run "[dict size $spans] complete spare clusters under ${spare_prefix}_, at least two are needed"
}
set registers [level_registers $block $spare_prefix]
lassign [worst_reach $registers [dict values $spans]] reach farthest
progress [format "%d complete clusters, %d registers, the farthest %.1f um from a cluster" \
    [dict size $spans] [llength $registers] $reach]

# Pick the cluster whose loss leaves a register farthest out
set dropped ""
set dropped_reach -1.0
dict for {number span} $spans {
    lassign [worst_reach $registers [dict values [dict remove $spans $number]]] without register
    puts [format "  without %s: %.1f um (%s)" $number $without $register]
    if {$without > $dropped_reach} {
        set dropped $number
        set dropped_reach $without
    }
}

# Join the chain around its flop, so that only the reach falls short
foreach inst [dict get $clusters $dropped] {
    set scan_data [$inst findITerm SCD]
    set output [$inst findITerm Q]
    if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set scan_in [$scan_data getNet]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $scan_in
        }
    }
    foreach bterm [[$output getNet] getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
    }
    progress "joined the chain around [$inst getName]"
}

# Remove its cells and the nets left empty
set nets {}
foreach inst [dict get $clusters $dropped] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
}
foreach inst [dict get $clusters $dropped] {
    odb::dbInst_destroy $inst
}
set empty 0
foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty
    }
}
progress [format "dropped cluster %s (%d cells, %d nets), the farthest register now %.1f um out" \
    $dropped [llength [dict get $clusters $dropped]] $empty $dropped_reach]

file mkdir [file dirname $cut_def]
write_def $cut_def
progress "wrote $cut_def"
