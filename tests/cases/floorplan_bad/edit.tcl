set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# an upper SRAM turned to face south
set srams [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set sram [$block findInst [lindex $srams 0]]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# a configuration pin moved to the west edge
set term [$block findBTerm cfg_valid]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer 0 [expr {100 * $dbu}] [expr {round(0.24 * $dbu)}] [expr {round(100.24 * $dbu)}]
$pin setPlacementStatus PLACED

# a cell dropped beside the lower west SRAM's pins
set lower [$block findInst [lindex $srams 2]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        $inst setLocation [expr {[[$lower getBBox] xMin] + 100 * $dbu}] [expr {[[$lower getBBox] yMin] - 2 * $dbu}]
        break
    }
}

# a scan chain cut open
foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan ne "NULL" && [$scan getNet] ne "NULL"} {
        $scan disconnect
        break
    }
}
