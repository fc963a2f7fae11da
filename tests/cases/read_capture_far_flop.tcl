# Final lane with one capture flop far from its pin

source [file join [file dirname [info script]] .. .. scripts check_helpers.tcl]

set def_file [existing [setting CHECK_DEF]]
set bad_def [setting BAD_DEF]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set memory_name u_buffer_odd.u_macro
set pin_name {B_DOUT[5]}
set distance 100.0

# Read views and the layout
read_lef [existing $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [existing $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
read_lef [existing $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
if {[catch {read_def $def_file} message]} {
    cannot_run "$def_file could not be read: $message"
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
progress "read $def_file"

# Take the first flop, by name, whose D pin is on the pin's net
set memory [$block findInst $memory_name]
if {$memory eq "NULL"} {
    cannot_run "$def_file has no $memory_name"
}
set pin [$memory findITerm $pin_name]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    cannot_run "$memory_name/$pin_name is missing or not connected"
}
set loads {}
foreach iterm [[$pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads [list [$inst getName] $iterm]
    }
}
if {[llength $loads] == 0} {
    cannot_run "$memory_name/$pin_name drives no flop D pin directly, so the layout breaks the rule before any change"
}
lassign [lindex [lsort -index 0 $loads] 0] flop_name data

# Move the flop so that its D pin lies the distance straight out from the SRAM's edge
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
lassign [centre [$pin getBBox]] pin_x pin_y
lassign [centre [$data getBBox]] data_x data_y
lassign [centre [$memory getBBox]] - memory_y
set step [expr {$pin_y > $memory_y ? $distance * $units : -$distance * $units}]
set flop [$data getInst]
lassign [$flop getLocation] x y
set x [expr {$x + round($pin_x - $data_x)}]
set y [expr {$y + round($pin_y + $step - $data_y)}]
# A fixed flop is freed for the move and fixed again
set status [$flop getPlacementStatus]
$flop setPlacementStatus PLACED
$flop setLocation $x $y
$flop setPlacementStatus $status
lassign [centre [$data getBBox]] data_x data_y
set moved [expr {(abs($data_x - $pin_x) + abs($data_y - $pin_y)) / $units}]
progress [format "moved %s to (%.2f, %.2f), its D pin %.1f um from %s/%s" \
    [string map {\\ {}} $flop_name] [expr {$x / $units}] [expr {$y / $units}] $moved $memory_name $pin_name]

file mkdir [file dirname $bad_def]
write_def $bad_def
progress "wrote $bad_def"
