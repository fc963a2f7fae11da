# Corner parasitics

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set output $::env(EXTRACT_PREFIX)

# Scale capacitance for the corners as sign-off does
set scale(slow) 1.12
set scale(typ)  1.0
set scale(fast) 0.88
set corners {slow fast}
if {[info exists ::env(EXTRACT_CORNERS)]} {
    set corners $::env(EXTRACT_CORNERS)
}

foreach file [list $::env(EXTRACT_DEF) $rules] {
    if {![file exists $file]} {
        puts "FAIL extract: $file is missing"
        exit 1
    }
}

# Read views and the routed layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
foreach lef [split [string trim [expr {[info exists ::env(EXTRACT_LEFS)] ? $::env(EXTRACT_LEFS) : ""}]]] {
    read_lef $lef
}
puts "Reading $::env(EXTRACT_DEF)"
read_def $::env(EXTRACT_DEF)

# Extract once with the platform's rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules

# Write one file per corner
# Each adjustment scales the extracted values, not the last adjusted ones.
foreach corner $corners {
    adjust_rc -res_factor 1.0 -cc_factor $scale($corner) -gndc_factor $scale($corner)
    write_spef $output.$corner.spef
    puts "Wrote $output.$corner.spef with capacitance x$scale($corner)"
}
