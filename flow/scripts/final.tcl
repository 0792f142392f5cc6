source $::env(FLOW_DIR)/scripts/setup.tcl
# the repair stage's database, or the detailed route's where the flow is told to leave the repair stage out
# (FINAL_INPUT=5_route; flow.mk)
read_db $build/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_3_eco"}].odb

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
