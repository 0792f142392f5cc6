source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lsort -index 0 $srams]
proc um {value} { return [expr {round($value * 1000.0) * [[ord::get_db_block] getDbUnitsPerMicron] / 1000}] }

if {$level eq "drx_rx"} {
    # two columns flush with the west and east edges, along the south edge. The upper row faces its pins north
    # to the logic, and the lower row faces south to a strip of interface registers. Only that row's nets and
    # the adc inputs cross the rows, through the channel between the columns.
    # The rows' south and north edges stand on the global router's tile edges (15 Metal2 pitches, 7.2 um, from the
    # die's origin). A tile that an SRAM covers even in part has no vertical capacity on Metal2 and Metal4: with the
    # lower row's south edge 0.54 um into the strip's top tile row, that row had none under either column, the
    # strip's nets crowded the channel mouth and a clock net dropped across the edge into the SRAM's supply pins
    # (run drx_rx_route_07, 11 overflows, 8 markers).
    set tile [um 7.2]
    set strip [um 60.48]
    set gap [um 7.56]
    set lower_y [expr {int(ceil(([$core yMin] + $strip) / double($tile))) * $tile}]
    set upper_top [expr {int(ceil(($lower_y + 2 * $sram_height + $gap) / double($tile))) * $tile}]
    set upper_y [expr {$upper_top - $sram_height}]
    set west_x [$core xMin]
    set east_x [expr {[$core xMax] - $sram_width}]
    set sites [list \
        [list $west_x $upper_y MX] [list $east_x $upper_y MX] \
        [list $west_x $lower_y R0] [list $east_x $lower_y R0]]
} else {
    # one each side of the north pin field, along the north edge of the top strip, pins facing south. At 20 um
    # from the field, the port buffers and the AXI4-Lite logic crowded the gap, and the global route overflowed
    # over the east SRAM (run drx_top_route_01): 151 um leave the field's nets room to turn east and west.
    set field [um 400.0]
    set gap [um 151.2]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {[$core yMax] - $sram_height - [um 10.08]}]
    set sites [list \
        [list [expr {$middle - $field / 2 - $gap - $sram_width}] $y R0] \
        [list [expr {$middle + $field / 2 + $gap}] $y R0]]

    # partitions in a row along the south edge, 20 um in and 30 um apart
    set partition [[ord::get_db] findMaster drx_rx]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $partition} { lappend partitions [list [$inst getName] $inst] }
    }
    set x [expr {[$die xMin] + [um 20.0]}]
    foreach entry [lsort -index 0 $partitions] {
        set inst [lindex $entry 1]
        $inst setOrient R0
        $inst setLocation $x [expr {[$die yMin] + [um 20.0]}]
        $inst setPlacementStatus FIRM
        puts [format "partition %s at %.2f" [$inst getName] [expr {$x / double($dbu)}]]
        set x [expr {$x + [$partition getWidth] + [um 30.0]}]
    }
}

foreach entry $srams site $sites {
    lassign $entry name inst
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macro %s at %.2f %.2f %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}

# keep-outs, rows ending 5 um short of every macro
cut_rows -halo_width_x 5 -halo_width_y 5

if {$level eq "drx_rx"} {
    # the channel between the SRAM columns is the only way north and south for Metal2 and Metal4, so the placer
    # keeps logic out of it. Repair buffers may still be legalized there.
    set west_box [[lindex $srams 0 1] getBBox]
    set east_box [[lindex $srams 1 1] getBBox]
    set lower_box [[lindex $srams 2 1] getBBox]
    set channel_blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + [um 5.0]}] [$lower_box yMin] \
        [expr {[$east_box xMin] - [um 5.0]}] [$west_box yMax]]
    $channel_blockage setSoft

    # no cells in the top 10 um under the north pin field: the pins' vertical wires need every track of those
    # gcells, and cells placed there overflowed them by one (DRT-0352 then stops the detailed route)
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    odb::dbBlockage_create $block [expr {$middle - [um 110.0]}] [expr {[$core yMax] - [um 10.0]}] \
        [expr {$middle + [um 110.0]}] [$core yMax]
}

if {$level eq "drx_top"} {
    # no cells in the row left between each output SRAM and the core's north edge: hold buffers legalized there
    # had their nets cross the SRAM, where Metal2 to Metal4 are blocked (run drx_top_route_01)
    foreach entry $srams {
        set box [[lindex $entry 1] getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - [um 5.0]}] [$box yMax] [expr {[$box xMax] + [um 5.0]}] [$core yMax]
    }

    # the top's cells stand in the top strip, and its adc port buffers in the south margin under the partitions.
    # Rows in the channels and beside the partitions go, and the channels carry no signal wires.
    set strip_bottom [expr {[$die yMin] + [um 20.0] + [$partition getHeight] + [um 5.0]}]
    set margin_top [expr {[$die yMin] + [um 15.0]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $strip_bottom && [$box yMax] > $margin_top} { odb::dbRow_destroy $row }
    }
    set boxes [lmap entry [lsort -index 0 $partitions] {[lindex $entry 1] getBBox}]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [$west xMax] [$west yMin] [$east xMin] [$west yMax]
        }
    }
    # nor do the west and east margins beside the partitions: the global router's extra passes took strip nets
    # down a margin, along the south edge and up the other one (a 960 um net routed over 12 mm, setup -34 ns at
    # its estimate, run drx_top_route_02)
    set first [lindex $boxes 0]
    set last [lindex $boxes end]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$first xMin] $strip_bottom
        odb::dbObstruction_create $block $tech_layer [$last xMax] [$die yMin] [$die xMax] $strip_bottom
    }
}

write_db $build/2_2_macros.odb
