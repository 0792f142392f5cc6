source $::env(FLOW_DIR)/scripts/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/${sram_master}.lef
foreach block $blocks {
    read_lef $abstract_dir/${block}.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $level
set_dont_use $dont_use
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# synthesis buffers go, so that placement sizes and buffers from real wires
remove_buffers

# tie cells, one per load, placed beside it later
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist and of its scan twins
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q drive]} {
        set twin [[ord::get_db] findMaster sg13g2_sdfrbp${q}_$drive]
        set extra [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
        set scan_extra [expr {$scan_extra + $extra}]
    }
}

# outline
# standard cells grow by 18% from the scan netlist to the routed layout (tree, hold and repair buffers), and
# cells and macros then fill 52% of the core
set site_width 0.48
set row_height 3.78
set growth 1.18
set target 0.52
set final_cells [expr {($cell_area + $scan_extra) * $growth}]
set core_area [expr {($final_cells + $macro_area) / $target}]
if {$level eq "drx_rx"} {
    set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
    set channel 170.0
    set core_width [expr {ceil((2 * $sram_width + $channel) / $site_width) * $site_width}]
    # 458 rows, from the repaired routed partition (run drx_rx_route_02): 782,172 um2 of cells and 602,601 um2 of
    # SRAMs at 52% of the core (specification, Floorplan)
    set core_height 1731.24
    puts [format "outline: the estimate asks for %.2f um of core height" [expr {ceil($core_area / $core_width / $row_height) * $row_height}]]
} else {
    # four partitions in a row with plain channels, margins west, east and south, and the top strip above
    set partition [[ord::get_db] findMaster drx_rx]
    set partition_width [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    set edge 20.0
    set channel 30.0
    # the top's measured wire would take 81% of the horizontal tracks of a 300 um strip, and half is kept free
    set strip 490.0
    set core_width [expr {ceil((2 * $edge + 4 * $partition_width + 3 * $channel - 4.8) / $site_width) * $site_width}]
    set core_height [expr {ceil(($edge + $partition_height + $strip - 7.56) / $row_height) * $row_height}]
}
# the core stands five sites and one row inside the die, so that the edge rails and their via stacks stay inside it
set margin_x 2.40
set margin_y 3.78
puts [format "outline: cells %.0f um2, scan %.0f um2, macros %.0f um2, estimate at 52%%: core %.0f um2" \
    $cell_area $scan_extra $macro_area $core_area]
puts [format "outline: core %.2f x %.2f um, estimated final utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($final_cells + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build/2_1_floorplan.odb
