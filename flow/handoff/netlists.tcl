# Netlists and abstract of a routed level

source [file join [file dirname [info script]] session.tcl]

set out [setting HANDOFF_OUT]

# Write the netlist with scan, then the one with supply pins for LVS
write_verilog $out/$design.v
progress "Wrote $design.v"
write_verilog -include_pwr_gnd $out/${design}_pg.v
progress "Wrote ${design}_pg.v"

# Write the abstract where the level has none from the flow
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    progress "Wrote $design.lef"
}
puts "RESULT PASS"
