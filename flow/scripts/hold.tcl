# the top's functional hold repair after the clock tree, at the fast corner alone (CORNERS=fast), as sign-off
# times it (setup.tcl gives the reason)
source $::env(FLOW_DIR)/scripts/setup.tcl
if {$corners ne "fast"} { error "hold.tcl: run with CORNERS=fast, not '$corners'" }
read_db $build/4_1_skew.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $build/4_2_hold.odb
