# Lane floorplan

source [file join [file dirname [info script]] .. common.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_timing
set block [ord::get_db_block]

# Count cell area with every flop at its scan twin's size and a tie cell for each tie load
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        set loads 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
            }
        }
        set area [expr {$area * max(1, $loads)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "Cell area with scan %.0f um2, SRAM area %.0f um2" $cell_area $memory_area]

# Check the fixed outline against the SRAM column and the PHY corridor
set memories [instances_of RM_IHPSG13_2P_256x32*]
if {[llength $memories] != 2} {
    error "expected two buffer SRAMs, found [llength $memories]"
}
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {$core_width < $memory_width + $phy_corridor} {
    error [format "core width %.2f um leaves no PHY corridor of %.1f um beside the SRAMs" $core_width $phy_corridor]
}
puts [format "Outline %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" $die_width $die_height \
    $core_width $core_height [expr {100.0 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $flow_dir/tracks.tcl

# Give each tie load its own cell, so placement does not buffer constants
repair_tie_fanout
foreach tie [instances_of sg13g2_tie*] {
    $tie setPlacementStatus NONE
}

# Place both SRAMs at their settings' places
foreach {name orientation x y} $memory_places {
    set memory [$block findInst $name]
    if {$memory eq "NULL" || [lsearch -exact $memories $memory] < 0} {
        error "no buffer SRAM $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $memory setPlacementStatus FIRM
}
foreach memory $memories {
    if {[$memory getPlacementStatus] ne "FIRM"} {
        error "buffer SRAM [$memory getName] has no place in the settings"
    }
}

# Keep cells off a ring around each SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place every signal pin where release 1.1 had it
# Release 1.1's pins came from regions: PHY pins in the corridor, test pins
# west above the SRAMs, the rest north. The pin placer orders pins within a
# region by the netlist, which moved the beat and lookup pins on the netlist
# synthesized for 150 MHz, so the pins are taken from release 1.1's table.
place_pins_from_table $pin_table frx_lane

save_stage 1_floorplan
