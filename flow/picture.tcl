# Layout picture from a DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and supply, without signal wires or tracks
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
file delete -force $::env(PICTURE_PNG)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}
puts "Wrote $::env(PICTURE_PNG)"
