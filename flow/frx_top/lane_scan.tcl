# Scan enable trunk to the lanes

# The lanes' scan_en pins stand on their west edges 850 um up from the die's
# south edge, and the lane's own budget leaves the top 1.2 ns from its pin
# to reach them. Repair's tree reached lane 1 in 1.43 ns through one buf_16
# that drove three lanes with 0.9 pF, and the lane's view took 1.86 ns of
# setup at that slew. Each lane pin gets a buffer of its own beside it, in
# the channel west of the lane, and the buffers hang from a root at the
# top's pin.
set lane_scan_cell sg13g2_buf_16

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}


# Place the root at the top's pin
set pin_box [[$block findBTerm scan_en] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $lane_scan_cell] lane_scan_root]
set trunk [odb::dbNet_create $block lane_scan_trunk]
[$root findITerm A] connect $scan_enable
[$root findITerm X] connect $trunk
set lane_scan_cells [list $root [$pin_box xMax] [$pin_box yMin]]

# Give each lane pin its buffer in the channel west of the lane
set lanes 0
foreach lane [instances_of frx_lane] {
    set pin [$lane findITerm scan_en]
    if {$pin eq "NULL" || [$pin getNet] ne $scan_enable} {
        error "[$lane getName]/scan_en is not on scan_en"
    }
    set box [$pin getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_scan_cell] lane_scan_[$lane getName]]
    set buffer_net [odb::dbNet_create $block lane_scan_net_[$lane getName]]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $buffer_net
    $pin disconnect
    $pin connect $buffer_net
    lappend lane_scan_cells $buffer [$box xMin] [$box yMin]
    incr lanes
}

# Fix each cell at the free site nearest its point
# The channels between lanes hold no rows, so a lane's buffer stands at the
# nearest free site above the lane. The placer's repair removed such
# buffers and moved them away, so they are kept and fixed.
foreach {cell x y} $lane_scan_cells {
    set free [free_site_near $x $y [[$cell getMaster] getWidth]]
    if {$free eq ""} {
        error "no free site for [$cell getName]"
    }
    lassign $free x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
}
puts "Lane scan enable trunk: root at the pin, a $lane_scan_cell beside each of $lanes lane pins"

# Move the top's own loads behind a root of their own at the pin
# The pin then drives only the two roots, and its net is kept as built.
# Left on the pin's net, the top's flops drew repair's buffers in front of
# the lane trunk's root: four cells and 0.62 ns on one layout of release
# 3.4, where the lanes' receive flops missed their 7.0 ns bound flat.
set top_root [odb::dbInst_create $block [[ord::get_db] findMaster $lane_scan_cell] top_scan_root]
set top_root_net [odb::dbNet_create $block top_scan_root_net]
set top_loads 0
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq [$root getName]} {
        continue
    }
    $iterm disconnect
    $iterm connect $top_root_net
    incr top_loads
}
[$top_root findITerm A] connect $scan_enable
[$top_root findITerm X] connect $top_root_net
set free [free_site_near [$pin_box xMax] [$pin_box yMax] [[$top_root getMaster] getWidth]]
if {$free eq ""} {
    error "no free site for [$top_root getName]"
}
lassign $free x y orient
$top_root setOrient $orient
$top_root setLocation $x $y
$top_root setPlacementStatus FIRM
$top_root setDoNotTouch 1
$scan_enable setDoNotTouch 1
puts "Top scan enable loads on their own root at the pin: $top_loads"
