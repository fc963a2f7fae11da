# Top power grid

source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Join cell, SRAM and lane supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Keep TopMetal1 straps off the lanes and the Row 1 SRAMs while the grid is built.
# The merge write bus crosses the Row 1 SRAMs on TopMetal1, so these blockages go again afterwards.
set top_metal1 [$tech findLayer TopMetal1]
set strap_blockages {}
set row1 {}
foreach inst [instances_of RM_IHPSG13_2P_256x32*] {
    if {[string match $bank0_pattern [$inst getName]]} {
        lappend row1 $inst
    }
}
foreach inst [concat [instances_of frx_lane] $row1] {
    set box [$inst getBBox]
    lappend strap_blockages [odb::dbObstruction_create $block $top_metal1 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Build rails, TopMetal1 straps where allowed and TopMetal2 straps over everything
define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the lanes' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name lanes -macro -cells {frx_lane}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 stripes that reach the straps in the gaps
define_pdn_grid -name buffer_memory -macro -cells {RM_IHPSG13_2P_256x.*} -halo [list $memory_grid_reach 0]
add_pdn_stripe -grid buffer_memory -layer Metal5 -width $memory_stripe_width -pitch $memory_stripe_pitch -offset $memory_stripe_offset
add_pdn_connect -grid buffer_memory -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_memory -layers {Metal5 TopMetal1}

pdngen

foreach blockage $strap_blockages {
    odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
