# Lane power grid

source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_scan

# Join cell and SRAM supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails and TopMetal1 straps, which become the lane's supply pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 stripes
define_pdn_grid -name buffer_memory -macro -cells {RM_IHPSG13_2P_256x32.*} -grid_over_boundary
add_pdn_stripe -grid buffer_memory -layer Metal5 -width $memory_stripe_width -pitch $memory_stripe_pitch -offset $memory_stripe_offset
add_pdn_connect -grid buffer_memory -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_memory -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
