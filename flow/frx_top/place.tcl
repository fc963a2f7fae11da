# Top global placement

source [file join [file dirname [info script]] .. common.tcl]

open_stage 3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Hold the core reset root in the middle of the band between lanes and SRAM rows
# Its output resets nearly every flop of the top, so from the middle its
# farthest load is half the die away. Left to the placer it went to the west
# end, and the recovery path to the egress FIFO at the east end bound setup.
set block [ord::get_db_block]
set lane_top 0
foreach lane [instances_of frx_lane] {
    set lane_top [expr {max($lane_top, [[$lane getBBox] yMax])}]
}
set rows_bottom [[$block getDieArea] yMax]
foreach memory [instances_of RM_IHPSG13_2P_256x32*] {
    if {[[$memory getBBox] yMin] > $lane_top} {
        set rows_bottom [expr {min($rows_bottom, [[$memory getBBox] yMin])}]
    }
}
set root_x [expr {[[$block getDieArea] xMax] / 2}]
set root_y [expr {($lane_top + $rows_bottom) / 2}]
set root_cells {}
foreach name {u_core_reset_sync.stage1$_DFF_PN0_ u_core_reset_sync.stage2$_DFF_PN0_} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no core reset synchronizer flop $name"
    }
    lappend root_cells $inst
}
foreach iterm [[[[lindex $root_cells 1] findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_cells [$iterm getInst]
    }
}
set site [[lindex [$block getRows] 0] getSite]
foreach inst $root_cells {
    set x [expr {$root_x / [$site getWidth] * [$site getWidth]}]
    set y [expr {$root_y / [$site getHeight] * [$site getHeight]}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set root_x [expr {$root_x + [[$inst getMaster] getWidth] + [$site getWidth]}]
}
puts "Core reset root: [llength $root_cells] cells at ([microns $x], [microns $y]) um"

# Keep the strip under the lanes for the PHY port buffers
# Its rows lie below every lane, a lane's height from the rest of the top's
# logic. A flop placed there drew the clock tree of its column down past the
# lanes, ten levels deep. The blockage goes once the spares are placed, so
# the port buffers of the routing stage can use the strip.
set core [$block getCoreArea]
set lane_bottom [[$block getDieArea] yMax]
foreach lane [instances_of frx_lane] {
    set lane_bottom [expr {min($lane_bottom, [[$lane getBBox] yMin])}]
}
set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $lane_bottom]

# Give the lanes' scan_en a trunk of its own
source $flow_dir/frx_top/lane_scan.tcl

# Keep the register file beside its port
# Left to the placer, its configuration transfer registers went 2.4 mm east
# on one layout of release 3.4, toward the core's synchronizers, and
# scan_en then reached their scan enables 0.19 ns past the bound of the
# crossing from core_clk into reg_clk. A region beside the register port
# holds every cell of u_regs; other cells may share it.
set regs_pin [[$block findBTerm reg_clk] getBBox]
set regs_y [expr {([$regs_pin yMin] + [$regs_pin yMax]) / 2}]
set regs_region [odb::dbRegion_create $block regs_beside_port]
$regs_region setRegionType INCLUSIVE
odb::dbBox_create $regs_region [$core xMin] [expr {$regs_y - [dbu $regs_region_half_height]}] \
    [expr {[$core xMin] + [dbu $regs_region_width]}] [expr {$regs_y + [dbu $regs_region_half_height]}]
set regs_group [odb::dbGroup_create $regs_region regs_beside_port]
set regs_cells 0
foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]]} {
        $regs_group addInst $inst
        incr regs_cells
    }
}
if {$regs_cells == 0} {
    error "no cell of u_regs to keep beside the register port"
}
puts "Register file: $regs_cells cells held within [microns [dbu $regs_region_width]] um of the west edge"

global_placement -timing_driven -density $place_density
foreach inst $root_cells {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Give egress_ready a buffer tree of its own
source $flow_dir/frx_top/egress_ready.tcl
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# Legalize, then set the spare clusters into free sites
detailed_placement
source $flow_dir/spares.tcl
set spare_scan_net top_scan_root_net
place_spare_clusters
odb::dbBlockage_destroy $strip
check_placement
report_design_area

save_stage 4_place
