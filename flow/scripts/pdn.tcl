source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/2_4_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "drx_rx"} {
    # rails tied straight to north-south TopMetal1, which is also the partition's supply pins. Metal5 runs parallel
    # to the rails, so over the cells it would only block the via stacks and signal tracks. It is used over the
    # SRAMs only.
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 25.2
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}

    # Metal5 across each SRAM's Metal4 supply pins
    define_pdn_grid -name sram -macro -cells $sram_master -halo 5 -grid_over_boundary
    add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 3.78
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
    # rails for the top strip's cells, TopMetal1 outside the partitions, and TopMetal2 over the whole die as the
    # supply pins. TopMetal2 stays under 5 um wide, so the wide-line spacing rule never applies.
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 25.2
    add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 20.0
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

    # Metal5 across each output SRAM's Metal4 supply pins
    define_pdn_grid -name sram -macro -cells $sram_master -halo 5 -grid_over_boundary
    add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 3.78
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

    # each partition's TopMetal1 pins joined to the TopMetal2 straps above them
    define_pdn_grid -name partition -macro -cells drx_rx -grid_over_boundary
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# pdngen also makes a pin of every rail and strap end on the die edge. Only the level's top supply layer stays a pin.
set supply_layer [expr {$level eq "drx_rx" ? "TopMetal1" : "TopMetal2"}]
foreach name {VDD VSS} {
    set term [[ord::get_db_block] findBTerm $name]
    set kept {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $supply_layer} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach box $kept {
        odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus FIRM
}

write_db $build/2_5_pdn.odb
