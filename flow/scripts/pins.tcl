source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build/2_2_macros.odb

source $::env(FLOW_DIR)/scripts/pin_plan.tcl
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 0 -min_distance 0.48

write_db $build/2_3_pins.odb
