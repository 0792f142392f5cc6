source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/2_5_pdn.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# routing resources as the placer sees them
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# cells first, then pins beside their cells, then cells again
global_placement -skip_io -density 0.60 -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/scripts/pin_plan.tcl
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 0 -min_distance 0.48
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# each SRAM's output register stands beside its data pin, outside the keep-out, since the read leaves no time
# for more than that wire; the placer can leave such a register over the macro, to be legalized far away
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {6 * $dbu}]
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq "drx_rx"} continue
    set box [$sram getBBox]
    foreach pin [$sram getITerms] {
        if {![regexp {^[AB]_DOUT} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set pin_box [$pin getBBox]
        foreach load [[$pin getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} continue
            set height [[$flop getMaster] getHeight]
            set y [expr {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $halo : [$box yMin] - $halo - $height}]
            $flop setLocation [expr {[$pin_box xMin] - [[$flop getMaster] getWidth] / 2}] $y
        }
    }
}

write_db $build/3_1_global.odb
