set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the east partition moved 15 um east, which widens its channel to 45 um and leaves a 5 um margin
set east [$block findInst u_rx3]
$east setPlacementStatus PLACED
$east setLocation [expr {[[$east getBBox] xMin] + 15 * $dbu}] [[$east getBBox] yMin]
$east setPlacementStatus FIRM

# a buffer dropped in the channel between u_rx0 and u_rx1
set channel_x [expr {[[[$block findInst u_rx0] getBBox] xMax] + 10 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        $inst setLocation $channel_x [expr {600 * $dbu}]
        break
    }
}

# a Metal3 wire across the channel between u_rx1 and u_rx2
set channel_x [[[$block findInst u_rx1] getBBox] xMax]
set y [expr {800 * $dbu}]
# on an unrouted net, or on a routed one whose wire goes first
set chosen ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {$chosen eq ""} { set chosen $net }
    if {[$net getWire] eq "NULL"} { set chosen $net; break }
}
set net $chosen
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
$encoder addPoint [expr {$channel_x - 20 * $dbu}] $y
$encoder addPoint [expr {$channel_x + 50 * $dbu}] $y
$encoder end
