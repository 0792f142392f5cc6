source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/3_2_stitch.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5

estimate_parasitics -placement

# slew, capacitance and fanout, then legal rows
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
