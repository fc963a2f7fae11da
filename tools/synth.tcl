# Synthesis of one level

# Read the arguments
# They are the top, SDC, netlist, stages folder, black boxes and sources.
# The black boxes are a comma-separated list of modules, or "-" for none.
lassign $argv top sdc_file netlist stages blackboxes
set sources [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Read the slow corner, macros last
puts "synth: reading libraries for $top"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

# Keep delay cells for hold repair and the bus keeper out of the logic
set_dont_use {sg13g2_dlygate4sd* sg13g2_sighold}

# Keep every register of the RTL under its own name
# Equal and constant registers would otherwise be joined or dropped, which
# the register-by-register comparison with the RTL can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top -ignore_assertions]
if {$blackboxes ne "-"} {
    foreach module [split $blackboxes ,] {
        lappend options -blackbox $module
    }
}
puts "synth: reading [llength $sources] sources"
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
puts "synth: building $top with $threads threads"
file mkdir $stages
synthesize -stages $stages
report_results
stat
write_netlist $netlist
puts "synth: wrote $netlist"
