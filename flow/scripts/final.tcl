source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/5_4_fix.odb

# a name that starts with a digit is no Verilog identifier, and the netlist writer leaves it bare; the repair
# rounds of drx_top_route_06 named their buffers after the round (5_4_fix_8_stage_net_116634)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[string is digit [string index [$object getName] 0]]} { $object rename "repair_[$object getName]" }
}

# metal density fill
density_fill -rules $platform_dir/fill.json

# supplies of the fill and of every cell added since the grid was built
global_connect

# hand-off views, before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final_pg.v

# nominal parasitics for the abstracts and the hand-off. The platform ships one rule set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
